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

# area against the budget of 2,500 LUTs and 8 block RAMs, after packing; the framer with its
# queues, the crossing and one serializer are also synthesized alone, and the rest of the total
# is glue (synchronizers, gearing stand-ins and what optimizes across the part boundaries)
PARTS := listmode_framer listmode_lane_fifo listmode_lane

area: $(OOC)/listmode_output.json $(PARTS:%=$(OOC)/%.json)
	@for part in $(PARTS) listmode_output; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $(OOC)/$$part.json \
	    --pack-only --log $(OOC)/$$part.pack.log > /dev/null 2>&1 || { echo "$$part: pack failed"; exit 1; }; \
	  grep -qE '^Info:[[:space:]]+TRELLIS_COMB:' $(OOC)/$$part.pack.log \
	    || { echo "$$part: no utilization in the pack log"; exit 1; }; \
	done; \
	count() { sed -nE "s/^Info:[[:space:]]+$$1:[[:space:]]+([0-9]+)\/.*/\1/p" $(OOC)/$$2.pack.log; }; \
	framer=$$(count TRELLIS_COMB listmode_framer); \
	crossing=$$(count TRELLIS_COMB listmode_lane_fifo); \
	lane=$$(count TRELLIS_COMB listmode_lane); \
	comb=$$(count TRELLIS_COMB listmode_output); \
	ebr=$$(count DP16KD listmode_output); \
	echo "framer and queues: $$framer LUT4, $$(count DP16KD listmode_framer) EBR"; \
	echo "crossing: $$crossing LUT4, $$(count DP16KD listmode_lane_fifo) EBR"; \
	echo "four serializers: $$((4 * lane)) LUT4"; \
	echo "glue: $$((comb - framer - crossing - 4 * lane)) LUT4"; \
	echo "list-mode output: $$comb LUT4 (TRELLIS_COMB), $$ebr EBR"; \
	[ -n "$$ebr" ] && [ $$comb -le 2500 ] && [ $$ebr -le 8 ]

$(OOC)/listmode_%.json: $(UNIT_SOURCES)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth_$*.log -p "read_slang $(UNIT_SOURCES) --top listmode_$*; \
	  synth_ecp5 -nowidelut -top listmode_$* -json $@"

.PHONY: timing area

# the framer and its queues proved cycle for cycle equal to an earlier revision (REF) at queue
# depths of 8; the descriptor's write data is left out, because it may differ on a cycle
# without a write
REF ?= bcaf79c
EQUIV := $(BUILD)/equiv

equiv:
	@mkdir -p $(EQUIV)
	git -C $(ROOT) show $(REF):rtl/listmode/listmode_fifo.sv > $(EQUIV)/ref_fifo.sv
	git -C $(ROOT) show $(REF):rtl/listmode/listmode_framer.sv > $(EQUIV)/ref_framer.sv
	printf 'packet_in\npacket_queue.write_data\n' > $(EQUIV)/left_out
	yosys -q -l $(EQUIV)/equiv.log -p " \
	  read_slang $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv $(EQUIV)/ref_fifo.sv \
	    $(EQUIV)/ref_framer.sv --top listmode_framer -G EVENT_DEPTH_LOG2=3 -G PACKET_DEPTH_LOG2=3 -G RESTART_WAIT_LOG2=2; \
	  rename listmode_framer gold; design -stash gold; \
	  read_slang $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/listmode/listmode_pkg.sv $(ROOT)/rtl/listmode/listmode_fifo.sv \
	    $(ROOT)/rtl/listmode/listmode_framer.sv --top listmode_framer -G EVENT_DEPTH_LOG2=3 -G PACKET_DEPTH_LOG2=3 -G RESTART_WAIT_LOG2=2; \
	  rename listmode_framer gate; design -stash gate; \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	  proc; memory -nomap; memory_map; opt_clean; \
	  equiv_make -blacklist $(EQUIV)/left_out gold gate equiv; hierarchy -top equiv; \
	  equiv_simple -seq 3; equiv_induct -seq 4; equiv_status -assert"
	@grep -E 'Of those cells|Equivalence successfully proven' $(EQUIV)/equiv.log

.PHONY: equiv
