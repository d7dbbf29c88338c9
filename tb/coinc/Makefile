ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/core_units/coinc
SEEDS ?= 1 2 3 4
NFOV_MAX ?= 3
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
          -O2 -CFLAGS -O2 -Wno-lint -Wno-style
SOURCES := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/coinc/coincidence.sv tb_coincidence.sv

test: $(BUILD)/nfov$(NFOV_MAX)/Vtb_coincidence
	@cd $(BUILD)/nfov$(NFOV_MAX) && status=0; \
	for seed in $(SEEDS); do ( ./Vtb_coincidence +seed=$$seed > seed$$seed.log 2>&1; echo $$? > seed$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat seed$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' seed$$seed.log; then \
	    echo "seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' seed$$seed.log)"; \
	  else echo "seed $$seed FAILED:"; grep -v '^- ' seed$$seed.log | tail -n 20; status=1; fi; done; exit $$status

$(BUILD)/nfov$(NFOV_MAX)/Vtb_coincidence: $(SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) -GNFOV_MAX=$(NFOV_MAX) --top-module tb_coincidence --Mdir $(dir $@)/obj \
	  -o ../Vtb_coincidence $(SOURCES) > $(dir $@)/build.log 2>&1 || { tail -n 40 $(dir $@)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)

.PHONY: test clean

# out-of-context timing of the unit alone, four seeds side by side
FREQ ?= 120
OOC := $(BUILD)/ooc

timing: $(OOC)/coincidence_nfov$(NFOV_MAX).json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json coincidence_nfov$(NFOV_MAX).json --freq $(FREQ) --seed $$seed > pnr_nfov$(NFOV_MAX)_$$seed.log 2>&1; \
	  echo $$? > pnr_nfov$(NFOV_MAX)_$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr_nfov$(NFOV_MAX)_$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr_nfov$(NFOV_MAX)_$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr_nfov$(NFOV_MAX)_$(firstword $(SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/coincidence_nfov$(NFOV_MAX).json: $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/coinc/coincidence.sv
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_nfov$(NFOV_MAX).log -p "read_slang $^ --top coincidence -G NFOV_MAX=$(NFOV_MAX); \
	  synth_ecp5 -nowidelut -top coincidence -json $@"

.PHONY: timing
