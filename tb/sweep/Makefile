ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/sweep
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv \
       $(ROOT)/rtl/estimator/estimator_skid.sv $(ROOT)/rtl/estimator/estimator_queue.sv \
       $(addprefix $(ROOT)/rtl/sweep/, sweep_divider.sv sweep_output.sv sweep_engine.sv \
       sweep_readout_arbiter.sv sweep_analysis.sv sweep.sv)

test: analysis solver

# peak finder, exposure check and solver against solver_reference.py, word for word
analysis: $(BUILD)/Vanalysis_tb $(BUILD)/analysis_cases.txt
	@cd $(BUILD) && timeout 900 ./Vanalysis_tb +cases=analysis_cases.txt > analysis.log 2>&1; \
	status=$$?; grep -E '^case [0-9]+ ' analysis.log; \
	if [ $$status = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' analysis.log; then \
	  grep -xE '[0-9]+ passed, [0-9]+ failed' analysis.log; \
	else echo "analysis FAILED:"; grep -E 'FAIL|passed' analysis.log | head -n 40; exit 1; fi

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

clean:
	rm -rf $(BUILD)

.PHONY: test analysis solver odds clean
