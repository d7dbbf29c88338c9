ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/hist
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
SEED ?= 1
SEEDS ?= 1 2 3 4
# RTL_DIR may name a copy of rtl/, for instance one with a planted fault
RTL_DIR ?= $(ROOT)/rtl

PACKAGES := $(RTL_DIR)/common/pet_pkg.sv $(RTL_DIR)/eth/eth_pkg.sv $(RTL_DIR)/hist/hist_pkg.sv
DEVICE := $(RTL_DIR)/hist/hist_bank.sv $(RTL_DIR)/hist/hist_reader.sv $(RTL_DIR)/hist/hist_device.sv
HIST := $(DEVICE) $(RTL_DIR)/hist/hist_control.sv $(RTL_DIR)/hist/hist_unit.sv
COMMON := $(RTL_DIR)/common/async_fifo.sv $(RTL_DIR)/common/sync_bits.sv $(RTL_DIR)/common/handshake_word.sv \
  $(RTL_DIR)/common/reset_sync.sv $(RTL_DIR)/common/reset_copy.sv
SRAM := $(RTL_DIR)/sram/sram_port.sv $(RTL_DIR)/sram/sram_pins.sv $(RTL_DIR)/sram/sram_interface.sv
# the testbench takes its clocks from the real PLL setup, phase of the SRAM clock pins included
CLOCKS := $(RTL_DIR)/top/clock_reset.sv $(RTL_DIR)/top/domain_reset.sv
PRIMITIVES := $(ROOT)/sim/ecp5/OFS1P3DX.v $(ROOT)/sim/ecp5/IFS1P3DX.v $(ROOT)/sim/ecp5/TRELLIS_IO.v \
  $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/EHXPLLL.v $(ROOT)/sim/ecp5/ECLKSYNCB.v $(ROOT)/sim/ecp5/CLKDIVF.v
MODEL := $(ROOT)/sim/sram/zbt_sram.sv
TB := $(ROOT)/tb/hist/hist_tb.sv
SOURCES := $(PACKAGES) $(HIST) $(COMMON) $(SRAM) $(CLOCKS) $(PRIMITIVES) $(MODEL) $(TB)

# four-state run in Icarus
test: $(SOURCES)
	@mkdir -p $(BUILD)
	rm -f $(BUILD)/hist_tb.vvp
	$(IVERILOG) -g2012 -o $(BUILD)/hist_tb.vvp -s hist_tb $(SOURCES) > $(BUILD)/iverilog.log 2>&1; status=$$?; \
	  grep -v "sorry: constant selects" $(BUILD)/iverilog.log; exit $$status
	$(VVP) -n $(BUILD)/hist_tb.vvp > $(BUILD)/test.log 2>&1; status=$$?; tail -3 $(BUILD)/test.log; exit $$status
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/test.log | tail -1 | grep -q " 0 failed$$"

test-verilator: $(SOURCES)
	@mkdir -p $(BUILD)/verilator
	$(VERILATOR) --binary --timing -j 8 --Mdir $(BUILD)/verilator --top-module hist_tb -Wno-fatal -Wno-lint \
	  -Wno-style --timescale 1ps/1ps -O2 $(ROOT)/tb/hist/lint.vlt $(SOURCES) > $(BUILD)/verilate.log 2>&1 \
	  || { tail -40 $(BUILD)/verilate.log; exit 1; }
	$(BUILD)/verilator/Vhist_tb > $(BUILD)/test_verilator.log 2>&1; status=$$?; tail -3 $(BUILD)/test_verilator.log; \
	  exit $$status
	@grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/test_verilator.log | tail -1 | grep -q " 0 failed$$"

lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module hist_unit $(ROOT)/tb/hist/lint.vlt \
	  $(PACKAGES) $(HIST) $(COMMON)
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module sram_interface $(ROOT)/tb/hist/lint.vlt \
	  $(SRAM) $(PRIMITIVES)

# one port with its four banks, out of context a third faster than the sram clock
$(BUILD)/hist_port_ooc.json: $(PACKAGES) $(DEVICE) $(RTL_DIR)/sram/sram_port.sv $(ROOT)/tb/hist/hist_port_ooc.sv
	@mkdir -p $(BUILD)
	$(YOSYS) -q -l $(BUILD)/yosys_port.log -p "read_slang $(RTL_DIR)/common/pet_pkg.sv $(RTL_DIR)/hist/hist_pkg.sv \
	  $(DEVICE) $(RTL_DIR)/sram/sram_port.sv $(ROOT)/tb/hist/hist_port_ooc.sv --top hist_port_ooc; \
	  synth_ecp5 -nowidelut -top hist_port_ooc -json $@; tee -o $(BUILD)/port_utilization.txt stat"

timing: $(BUILD)/hist_port_ooc.json
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --out-of-context --seed $(SEED) --json $< \
	  --pre-pack $(ROOT)/tb/hist/ooc_clocks.py --report $(BUILD)/port_report_$(SEED).json \
	  --log $(BUILD)/port_nextpnr_$(SEED).log

timing-seeds: $(BUILD)/hist_port_ooc.json
	@status=0; for seed in $(SEEDS); do \
	  $(NEXTPNR) --85k --package CABGA554 --speed 8 --out-of-context --seed $$seed --json $< \
	    --pre-pack $(ROOT)/tb/hist/ooc_clocks.py --log $(BUILD)/port_nextpnr_$$seed.log > /dev/null 2>&1 \
	    & done; wait; \
	for seed in $(SEEDS); do \
	  line=$$(grep "Max frequency for clock" $(BUILD)/port_nextpnr_$$seed.log | tail -1); \
	  echo "seed $$seed: $${line:-no timing report}"; \
	  echo "$$line" | grep -q PASS || status=1; \
	done; exit $$status

# the whole unit with both clocks
$(BUILD)/hist_unit.json: $(PACKAGES) $(HIST) $(COMMON)
	@mkdir -p $(BUILD)
	$(YOSYS) -q -l $(BUILD)/yosys_unit.log -p "read_slang $(PACKAGES) $(HIST) $(COMMON) --top hist_unit; \
	  synth_ecp5 -nowidelut -top hist_unit -json $@; tee -o $(BUILD)/unit_utilization.txt stat"

timing-unit-seeds: $(BUILD)/hist_unit.json
	@status=0; for seed in $(SEEDS); do \
	  $(NEXTPNR) --85k --package CABGA554 --speed 8 --out-of-context --seed $$seed --json $< \
	    --pre-pack $(ROOT)/tb/hist/unit_clocks.py --log $(BUILD)/unit_nextpnr_$$seed.log > /dev/null 2>&1 \
	    & done; wait; \
	for seed in $(SEEDS); do \
	  for clock in sram_clock core_clock; do \
	    line=$$(grep "Max frequency for clock '$$clock'" $(BUILD)/unit_nextpnr_$$seed.log | tail -1); \
	    echo "seed $$seed: $${line:-no timing report for $$clock}"; \
	    echo "$$line" | grep -q PASS || status=1; \
	  done; \
	done; exit $$status

.PHONY: test test-verilator lint timing timing-seeds timing-unit-seeds
