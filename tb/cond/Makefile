ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/cond/tb
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
          -O2 -CFLAGS -O2 -Wno-lint -Wno-style
RTL ?= $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/cond/conditioning.sv $(ROOT)/rtl/cond/conditioning_array.sv
SOURCES := $(RTL) tb_conditioning.sv

test: $(BUILD)/Vtb_conditioning
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do ( ./Vtb_conditioning +seed=$$seed > seed$$seed.log 2>&1; echo $$? > seed$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat seed$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' seed$$seed.log; then \
	    echo "seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' seed$$seed.log)"; \
	  else echo "seed $$seed FAILED:"; grep -v '^- ' seed$$seed.log | tail -n 20; status=1; fi; done; exit $$status

$(BUILD)/Vtb_conditioning: $(SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) --top-module tb_conditioning --Mdir $(dir $@)/obj \
	  -o ../Vtb_conditioning $(SOURCES) > $(dir $@)/build.log 2>&1 || { tail -n 40 $(dir $@)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)

.PHONY: test clean

# each planted fault must make the testbench fail
planted:
	BUILD=$(BUILD) python3 planted.py

.PHONY: planted

# out-of-context timing of the sixteen lanes, four seeds side by side
FREQ ?= 120
OOC := $(BUILD)/ooc

timing: $(OOC)/conditioning_array.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json conditioning_array.json --freq $(FREQ) --seed $$seed > pnr$$seed.log 2>&1; echo $$? > pnr$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr1.log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/conditioning_array.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top conditioning_array; synth_ecp5 -nowidelut -top conditioning_array -json $@"

.PHONY: timing
