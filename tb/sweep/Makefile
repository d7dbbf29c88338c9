ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/sweep
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_skid.sv $(ROOT)/rtl/estimator/estimator_queue.sv \
       $(addprefix $(ROOT)/rtl/sweep/, sweep_divider.sv sweep_output.sv sweep_engine.sv \
       sweep_readout_arbiter.sv sweep_analysis.sv sweep.sv)
SEEDS ?= $(shell seq 1 8)

test: streams steady analysis directed solver

streams: $(BUILD)/Vsweep_tb
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do timeout 600 ./Vsweep_tb +seed=$$seed > stream.$$seed.log 2>&1; \
	  echo $$? > stream.$$seed.status; done; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat stream.$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' stream.$$seed.log; then \
	    echo "stream seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' stream.$$seed.log)"; \
	  else echo "stream seed $$seed FAILED:"; tail -n 20 stream.$$seed.log; status=1; fi; \
	done; exit $$status

# 64 M singles/s at data time for 3 ms, start:step:count at the shortest dwell of the
# guaranteed envelope, with no single dropped; a fourth field adds true pairs (one event in
# nine, so that a fifth of the singles are in pairs) and bank stalls, or nine core resets in
# mid-stream, and a fifth runs the unit at nfov = 5
STEADY ?= 0:16:32 100000:512:32 2000000:16:32 0:512:64 0:16:8:pairs 100:32:8:pairs 0:512:64:single:5 \
          100:512:32:pairs:5 0:16:32:resets

steady: $(BUILD)/Vsweep_tb $(BUILD)/Vsweep_tb_nfov5
	@cd $(BUILD) && status=0; \
	for run in $(STEADY); do \
	  set -- $$(echo $$run | tr ':' ' '); name=$$(echo $$run | tr ':' '.'); \
	  options=$$(case "$$4" in pairs) echo "+pairs=11 +stalls";; resets) echo "+resets";; esac); \
	  binary=$$([ "$$5" = 5 ] && echo Vsweep_tb_nfov5 || echo Vsweep_tb); \
	  timeout 600 ./$$binary +seed=1 +steady $$options +start=$$1 +step=$$2 +count=$$3 +dwell=1250 \
	    +items=200000 > steady.$$name.log 2>&1; result=$$?; \
	  if [ $$result = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' steady.$$name.log; then \
	    echo "steady $$run: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' steady.$$name.log), $$(grep -E '^live queue peak' steady.$$name.log)"; \
	  else echo "steady $$run FAILED:"; grep -E 'FAIL|passed|peak' steady.$$name.log | head -n 20; status=1; fi; \
	done; exit $$status

# peak finder, exposure check and solver against solver_reference.py, word for word
analysis: $(BUILD)/Vanalysis_tb $(BUILD)/analysis_cases.txt
	@cd $(BUILD) && timeout 900 ./Vanalysis_tb +cases=analysis_cases.txt > analysis.log 2>&1; \
	status=$$?; grep -E '^case [0-9]+ ' analysis.log; \
	if [ $$status = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' analysis.log; then \
	  grep -xE '[0-9]+ passed, [0-9]+ failed' analysis.log; \
	else echo "analysis FAILED:"; grep -E 'FAIL|passed' analysis.log | head -n 40; exit 1; fi

# directed cases: the first single of a new step, pairs across flushes and starts, readies
# and counters in a core reset, result words at the board reset
directed: $(BUILD)/Vdirected_tb
	@cd $(BUILD) && timeout 900 ./Vdirected_tb > directed.log 2>&1; status=$$?; \
	if [ $$status = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' directed.log; then \
	  grep -xE '[0-9]+ passed, [0-9]+ failed' directed.log; \
	else echo "directed FAILED:"; grep -E 'FAIL|passed|reads' directed.log | head -n 40; exit 1; fi

$(BUILD)/analysis_cases.txt: solver_reference.py
	@mkdir -p $(BUILD)
	python3 solver_reference.py --cases $@

solver:
	python3 solver_reference.py --check

odds:
	python3 solver_reference.py --odds

$(BUILD)/Vanalysis_tb: $(RTL) analysis_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module analysis_tb --Mdir $(BUILD)/analysis_obj -o ../Vanalysis_tb \
	  $(RTL) analysis_tb.sv > $(BUILD)/analysis_build.log 2>&1 || { tail -n 40 $(BUILD)/analysis_build.log; exit 1; }

$(BUILD)/Vdirected_tb: $(RTL) directed_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module directed_tb --Mdir $(BUILD)/directed_obj -o ../Vdirected_tb \
	  $(RTL) directed_tb.sv > $(BUILD)/directed_build.log 2>&1 || { tail -n 40 $(BUILD)/directed_build.log; exit 1; }

$(BUILD)/Vsweep_tb: $(RTL) sweep_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module sweep_tb --Mdir $(BUILD)/obj -o ../Vsweep_tb \
	  $(RTL) sweep_tb.sv > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

$(BUILD)/Vsweep_tb_nfov5: $(RTL) sweep_tb.sv
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -GNFOV=5 --top-module sweep_tb --Mdir $(BUILD)/obj_nfov5 -o ../Vsweep_tb_nfov5 \
	  $(RTL) sweep_tb.sv > $(BUILD)/build_nfov5.log 2>&1 || { tail -n 40 $(BUILD)/build_nfov5.log; exit 1; }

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

# LUT4 by module, from a synthesis that keeps the hierarchy (a little above the flat figure)
area: $(RTL)
	@mkdir -p $(BUILD)/area
	yosys -q -l $(BUILD)/area/synth.log -p "read_slang $^ --top sweep --keep-hierarchy; \
	  synth_ecp5 -nowidelut -noflatten -top sweep; tee -q -o $(BUILD)/area/stat.txt stat"
	python3 area_table.py $(BUILD)/area/stat.txt

clean:
	rm -rf $(BUILD)

.PHONY: test streams steady analysis directed solver odds timing area clean
