ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/merge
SEEDS ?= 1 2 3 4
CYCLES ?= 120000
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
          -O2 -CFLAGS -O2 -Wno-lint -Wno-style -I$(ROOT)/tb/merge
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/common/pet_pkg.sv $(addprefix $(RTL_DIR)/merge/,merge_pkg.sv merge_node.sv merge_lane.sv \
       merge_lag.sv merge_books.sv merge.sv)

test: $(BUILD)/tb/Vtb_merge
	@cd $(BUILD)/tb && status=0; \
	for seed in $(SEEDS); do ( ./Vtb_merge +seed=$$seed +cycles=$(CYCLES) > seed$$seed.log 2>&1; echo $$? > seed$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat seed$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' seed$$seed.log; then \
	    echo "seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' seed$$seed.log)"; \
	  else echo "seed $$seed FAILED:"; tail -n 20 seed$$seed.log; status=1; fi; done; exit $$status

$(BUILD)/tb/Vtb_merge: $(RTL) tb_merge.sv $(wildcard case_*.svh)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) --top-module tb_merge --Mdir $(dir $@)/obj -o ../Vtb_merge $(RTL) tb_merge.sv \
	  > $(dir $@)/build.log 2>&1 || { tail -n 40 $(dir $@)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)/tb

.PHONY: test clean

# each planted fault must make the testbench fail
planted:
	BUILD=$(BUILD) python3 planted.py

# out-of-context timing of the merge alone, with its output ready from a register, four
# seeds side by side
FREQ ?= 120
OOC := $(BUILD)/ooc
PNR_SEEDS ?= 1 2 3 4

timing: $(OOC)/merge.json
	@cd $(OOC) && status=0; \
	for seed in $(PNR_SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json merge.json --freq $(FREQ) --seed $$seed > pnr_$$seed.log 2>&1; echo $$? > pnr_$$seed.status ) & done; wait; \
	for seed in $(PNR_SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr_$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr_$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD):' pnr_$(firstword $(PNR_SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/merge.json: $(RTL) merge_ooc.sv
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top merge_ooc; synth_ecp5 -nowidelut -top merge_ooc -json $@"

.PHONY: planted timing
