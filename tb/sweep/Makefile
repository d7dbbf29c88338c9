ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/sweep
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_skid.sv $(ROOT)/rtl/estimator/estimator_queue.sv \
       $(addprefix $(ROOT)/rtl/sweep/, sweep_divider.sv sweep_output.sv sweep_engine.sv \
       sweep_readout_arbiter.sv sweep_analysis.sv sweep.sv)
SEEDS ?= $(shell seq 1 8)

test: streams analysis

streams: $(BUILD)/Vsweep_tb solver
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do timeout 600 ./Vsweep_tb +seed=$$seed > stream.$$seed.log 2>&1; \
	  echo $$? > stream.$$seed.status; done; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat stream.$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' stream.$$seed.log; then \
	    echo "stream seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' stream.$$seed.log)"; \
	  else echo "stream seed $$seed FAILED:"; tail -n 20 stream.$$seed.log; status=1; fi; \
	done; exit $$status

# analysis runs: case and scenario
ANALYSES ?= mixed:full mixed:reset mixed:acknowledge chain:full

analysis: $(BUILD)/Vanalysis_tb
	@cd $(BUILD) && status=0; \
	for run in $(ANALYSES); do \
	  case=$${run%%:*}; scenario=$${run##*:}; \
	  python3 $(CURDIR)/analysis_cases.py $$case analysis_$$case.txt > analysis_$$case.cases || status=1; \
	  timeout 900 ./Vanalysis_tb +case=analysis_$$case.txt +scenario=$$scenario > analysis_$$case.$$scenario.log 2>&1; \
	  result=$$?; \
	  if [ $$result = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' analysis_$$case.$$scenario.log; then \
	    echo "analysis $$case $$scenario: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' analysis_$$case.$$scenario.log)"; \
	    grep -E 'solve took' analysis_$$case.$$scenario.log | sed 's/^/  /'; \
	  else echo "analysis $$case $$scenario FAILED:"; tail -n 30 analysis_$$case.$$scenario.log; status=1; fi; \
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

$(BUILD)/Vanalysis_tb: $(RTL) analysis_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module analysis_tb --Mdir $(BUILD)/obj_analysis -o ../Vanalysis_tb \
	  $(RTL) analysis_tb.sv > $(BUILD)/build_analysis.log 2>&1 || { tail -n 40 $(BUILD)/build_analysis.log; exit 1; }

$(OOC)/sweep.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top sweep; synth_ecp5 -nowidelut -top sweep -json $@"

# LUT4 by module, from a synthesis that keeps the hierarchy (a little above the flat figure)
area: $(RTL)
	@mkdir -p $(BUILD)/area
	yosys -q -l $(BUILD)/area/synth.log -p "read_slang $^ --top sweep --keep-hierarchy; \
	  synth_ecp5 -nowidelut -noflatten -top sweep; tee -q -o $(BUILD)/area/stat.txt stat"
	python3 area_table.py $(BUILD)/area/stat.txt

clean:
	rm -rf $(BUILD)

.PHONY: test streams analysis solver timing area clean
