ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/sweep
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_skid.sv $(ROOT)/rtl/estimator/estimator_queue.sv \
       $(addprefix $(ROOT)/rtl/sweep/, sweep_divider.sv sweep_output.sv sweep_engine.sv \
       sweep_readout_arbiter.sv sweep_analysis.sv sweep.sv)
SEEDS ?= $(shell seq 1 8)

test: $(BUILD)/Vsweep_tb solver
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do ( timeout 600 ./Vsweep_tb +seed=$$seed > stream.$$seed.log 2>&1; \
	  echo $$? > stream.$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat stream.$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' stream.$$seed.log; then \
	    echo "stream seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' stream.$$seed.log)"; \
	  else echo "stream seed $$seed FAILED:"; tail -n 20 stream.$$seed.log; status=1; fi; \
	done; exit $$status

solver:
	python3 solver_reference.py --check

$(BUILD)/Vsweep_tb: $(RTL) sweep_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module sweep_tb --Mdir $(BUILD)/obj -o ../Vsweep_tb \
	  $(RTL) sweep_tb.sv > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

# out-of-context timing of the unit alone, four seeds side by side
FREQ ?= 120
TIMING_SEEDS ?= 1 2
OOC := $(BUILD)/ooc

timing: $(OOC)/sweep.json
	@cd $(OOC) && status=0; \
	for seed in $(TIMING_SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json sweep.json --freq $(FREQ) --seed $$seed > pnr_$$seed.log 2>&1; \
	  echo $$? > pnr_$$seed.status ) & done; wait; \
	for seed in $(TIMING_SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr_$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr_$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(Total LUT4s|TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr_$(firstword $(TIMING_SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/sweep.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top sweep; synth_ecp5 -nowidelut -top sweep -json $@"

clean:
	rm -rf $(BUILD)

.PHONY: test solver timing clean
