ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/core_units/listmode
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ps/1ps -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
          -Wno-UNUSEDPARAM -O2 -CFLAGS -O2 -Wno-lint -Wno-style
SOURCES := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv \
           $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/async_fifo.sv \
           $(ROOT)/rtl/listmode/listmode_fifo.sv $(ROOT)/rtl/listmode/listmode_framer.sv \
           $(ROOT)/rtl/listmode/listmode_lane.sv $(ROOT)/rtl/listmode/listmode_output.sv \
           $(ROOT)/sim/ecp5/ODDRX2F.v $(ROOT)/sim/ecp5/CLKDIVF.v \
           $(ROOT)/sim/listmode/listmode_receiver.sv tb_listmode.sv

test: $(BUILD)/Vtb_listmode
	@cd $(BUILD) && status=0; \
	for seed in $(SEEDS); do ( ./Vtb_listmode +seed=$$seed > seed$$seed.log 2>&1; echo $$? > seed$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do \
	  if [ "$$(cat seed$$seed.status)" = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' seed$$seed.log; then \
	    echo "seed $$seed: $$(grep -xE '[0-9]+ passed, [0-9]+ failed' seed$$seed.log)"; \
	  else echo "seed $$seed FAILED:"; grep -v '^- ' seed$$seed.log | tail -n 20; status=1; fi; done; exit $$status

$(BUILD)/Vtb_listmode: $(SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) --top-module tb_listmode --Mdir $(dir $@)/obj \
	  -o ../Vtb_listmode $(SOURCES) > $(dir $@)/build.log 2>&1 || { grep -A4 Error $(dir $@)/build.log | head -60; exit 1; }

clean:
	rm -rf $(BUILD)

.PHONY: test clean

# out-of-context timing: the framer in the core domain, one lane serializer in the lane
# domain (its ODDRX2F needs a pin, so it is timed in the full design only)
CORE_FREQ ?= 120
LANE_FREQ ?= 167
OOC := $(BUILD)/ooc
UNIT_SOURCES := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv \
                $(ROOT)/rtl/listmode/listmode_fifo.sv $(ROOT)/rtl/listmode/listmode_framer.sv \
                $(ROOT)/rtl/listmode/listmode_lane.sv

timing: $(OOC)/listmode_framer.json $(OOC)/listmode_lane.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json listmode_framer.json \
	    --freq $(CORE_FREQ) --seed $$seed > framer$$seed.log 2>&1; echo $$? > framer$$seed.status ) & \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json listmode_lane.json \
	    --freq $(LANE_FREQ) --seed $$seed > lane$$seed.log 2>&1; echo $$? > lane$$seed.status ) & done; wait; \
	for unit in framer lane; do for seed in $(SEEDS); do \
	  echo "$$unit seed $$seed: $$(grep 'Max frequency' $$unit$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat $$unit$$seed.status)" = 0 ] || status=1; done; \
	  grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' $${unit}1.log | sed -E 's/Info:[[:space:]]+/  /'; done; exit $$status

$(OOC)/%.json: $(UNIT_SOURCES)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_$*.log -p "read_slang $(UNIT_SOURCES) --top $*; synth_ecp5 -nowidelut -top $* -json $@"

.PHONY: timing
