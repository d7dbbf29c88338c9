ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/cond/monitor
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
          -O2 -CFLAGS -O2 -Wno-lint -Wno-style
RTL ?= $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/monitor/monitors.sv
SOURCES := $(RTL) tb_monitors.sv

test: $(BUILD)/Vtb_monitors
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do ( timeout 600 ./Vtb_monitors +seed=$$seed > seed$$seed.log 2>&1; echo $$? > seed$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat seed$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' seed$$seed.log; then \
	    echo "seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' seed$$seed.log)"; \
	  else echo "seed $$seed FAILED:"; grep -v '^- ' seed$$seed.log | tail -n 20; status=1; fi; done; exit $$status

$(BUILD)/Vtb_monitors: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_monitors --Mdir $(BUILD)/obj -o ../Vtb_monitors \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

# out-of-context timing of the unit alone, four seeds side by side
FREQ ?= 120
OOC := $(BUILD)/ooc

timing: $(OOC)/monitors.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json monitors.json --freq $(FREQ) --seed $$seed > pnr$$seed.log 2>&1; echo $$? > pnr$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr1.log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/monitors.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top monitors; synth_ecp5 -nowidelut -top monitors -json $@"

clean:
	rm -rf $(BUILD)

.PHONY: test timing clean
