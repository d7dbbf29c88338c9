ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/core_units/listmode
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ps/1ps -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
          -Wno-UNUSEDPARAM -O2 -CFLAGS -O2 -Wno-lint -Wno-style
SOURCES := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv \
           $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/listmode/listmode_lane_fifo.sv \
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

# out-of-context timing and area of the whole list-mode output: the framer on the core clock,
# the lane crossing and the serializers on the lane clock; the gearing is a stand-in because
# an ODDRX2F must drive a pin
OOC := $(BUILD)/ooc
UNIT_SOURCES := $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv \
                $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/listmode/listmode_lane_fifo.sv \
                $(ROOT)/rtl/listmode/listmode_fifo.sv $(ROOT)/rtl/listmode/listmode_framer.sv \
                $(ROOT)/rtl/listmode/listmode_lane.sv $(ROOT)/rtl/listmode/listmode_output.sv \
                ooc_gearing.sv

timing: $(OOC)/listmode_output.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json listmode_output.json \
	    --pre-pack $(CURDIR)/ooc_clocks.py --seed $$seed > output$$seed.log 2>&1; echo $$? > output$$seed.status ) & \
	done; wait; \
	for seed in $(SEEDS); do \
	  echo "seed $$seed: $$(grep 'Max frequency' output$$seed.log | tail -n 2 | sed 's/Info: //' | tr -s ' ' | tr '\n' ' ')"; \
	  [ "$$(cat output$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD):' output$(firstword $(SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; \
	exit $$status

# area against the budget of 2,500 LUTs and 8 block RAMs, after packing
area: $(OOC)/listmode_output.json
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(OOC)/listmode_output.json \
	  --pack-only --log $(OOC)/pack.log > /dev/null 2>&1 || { echo "pack failed"; exit 1; }
	@comb=$$(sed -nE 's/^Info:[[:space:]]+TRELLIS_COMB:[[:space:]]+([0-9]+)\/.*/\1/p' $(OOC)/pack.log); \
	ebr=$$(sed -nE 's/^Info:[[:space:]]+DP16KD:[[:space:]]+([0-9]+)\/.*/\1/p' $(OOC)/pack.log); \
	echo "list-mode output: $$comb LUT4 (TRELLIS_COMB), $$ebr EBR"; \
	[ -n "$$comb" ] && [ -n "$$ebr" ] && [ $$comb -le 2500 ] && [ $$ebr -le 8 ]

$(OOC)/listmode_output.json: $(UNIT_SOURCES)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $(UNIT_SOURCES) --top listmode_output; \
	  synth_ecp5 -nowidelut -top listmode_output -json $@"

.PHONY: timing area
