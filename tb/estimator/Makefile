ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/estimator
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL := $(ROOT)/rtl/common/pet_pkg.sv $(addprefix $(ROOT)/rtl/estimator/, estimator_pkg.sv \
       estimator_skid.sv estimator_queue.sv estimator_delay_line.sv estimator_core.sv \
       estimator_output.sv estimator.sv)
SOURCES := $(RTL) estimator_tb.sv

# directed cases once, random streams and outages on several seeds, all side by side
CASES ?= directed delay_change fence_order registers rate core_reset sram_reset
RANDOM_SEEDS ?= $(shell seq 1 16)
FLUSH_SEEDS ?= $(shell seq 1 8)
RUNS = $(addsuffix :1,$(CASES)) $(addprefix random:,$(RANDOM_SEEDS)) $(addprefix flush:,$(FLUSH_SEEDS))

test: $(BUILD)/Vestimator_tb
	@cd $(BUILD) && status=0; \
	for run in $(RUNS); do case=$${run%%:*}; seed=$${run##*:}; \
	  ( timeout 900 ./Vestimator_tb +test=$$case +seed=$$seed > $$case.$$seed.log 2>&1; \
	    echo $$? > $$case.$$seed.status ) & done; wait; \
	for run in $(RUNS); do case=$${run%%:*}; seed=$${run##*:}; \
	  if [ "$$(cat $$case.$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' $$case.$$seed.log; then \
	    echo "$$case seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' $$case.$$seed.log)"; \
	  else echo "$$case seed $$seed FAILED:"; grep -v '^- ' $$case.$$seed.log | tail -n 20; status=1; fi; \
	done; exit $$status

# outside CI: many more seeds
long:
	$(MAKE) test RANDOM_SEEDS="$$(seq 1 400)" FLUSH_SEEDS="$$(seq 1 100)"

$(BUILD)/Vestimator_tb: $(SOURCES) estimator_cases.svh
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) -I. --top-module estimator_tb --Mdir $(BUILD)/obj -o ../Vestimator_tb \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

# out-of-context timing of the unit alone, four seeds side by side
FREQ ?= 120
SEEDS ?= 1 2 3 4
OOC := $(BUILD)/ooc

timing: $(OOC)/estimator.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --placer static --json estimator.json --freq $(FREQ) --seed $$seed > pnr_$$seed.log 2>&1; \
	  echo $$? > pnr_$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr_$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr_$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(Total LUT4s|TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr_$(firstword $(SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/estimator.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top estimator; synth_ecp5 -nowidelut -top estimator -json $@"

clean:
	rm -rf $(BUILD)

.PHONY: test long timing clean
