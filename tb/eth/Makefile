ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/eth
VERILATOR ?= verilator
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
IVERILOG ?= iverilog
VVP ?= vvp
SEED ?= 1

PACKAGES := $(ROOT)/rtl/eth/eth_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/eth/*.sv))
COMMON ?= $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/common/handshake_word.sv \
  $(ROOT)/rtl/common/reset_copy.sv
PRIMITIVES ?= $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/ODDRX1F.v
TB := $(ROOT)/sim/eth/mdio_phy.sv $(ROOT)/tb/eth/eth_tb.sv
CPP := $(ROOT)/tb/eth/eth_tb.cpp $(ROOT)/sim/eth/rgmii_host.cpp

test: $(BUILD)/sim/Veth_tb mdio
	$(BUILD)/sim/Veth_tb $(TEST)

# phy management master alone against the clause 22 phy model
MDIO_RTL ?= $(ROOT)/rtl/eth/eth_mdio.sv
MDIO_SOURCES = $(PACKAGES) $(MDIO_RTL) $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/sim/eth/mdio_phy.sv \
  $(ROOT)/tb/eth/mdio_tb.sv

mdio: $(BUILD)/mdio/Vmdio_tb
	$(BUILD)/mdio/Vmdio_tb > $(BUILD)/mdio.log; status=$$?; cat $(BUILD)/mdio.log; \
	  [ $$status -eq 0 ] && grep -qx '[0-9]* passed, 0 failed' $(BUILD)/mdio.log

$(BUILD)/mdio/Vmdio_tb: $(MDIO_SOURCES)
	@mkdir -p $(BUILD)/mdio
	$(VERILATOR) --binary --timing -j 4 --Mdir $(BUILD)/mdio --top-module mdio_tb -Wno-fatal -Wno-lint \
	  -Wno-style $(MDIO_SOURCES) > $(BUILD)/mdio/verilate.log 2>&1 || { tail -30 $(BUILD)/mdio/verilate.log; exit 1; }

# each line of mdio_planted.txt names a test and a fault planted in a copy of the master;
# the named test must fail
mdio-planted:
	@mkdir -p $(BUILD)/planted
	@status=0; while IFS='|' read -r name test expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  sed "$$expression" $(ROOT)/rtl/eth/eth_mdio.sv > $(BUILD)/planted/$$name.sv; \
	  if cmp -s $(BUILD)/planted/$$name.sv $(ROOT)/rtl/eth/eth_mdio.sv; then \
	    echo "$$name: the fault does not apply"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory mdio BUILD=$(BUILD)/planted/$$name MDIO_RTL=$(BUILD)/planted/$$name.sv \
	    > $(BUILD)/planted/$$name.log 2>&1; \
	  if grep -q "^FAIL $$test" $(BUILD)/planted/$$name.log; then echo "$$name: caught by $$test"; \
	  else echo "$$name: NOT caught by $$test"; status=1; fi; \
	done < $(ROOT)/tb/eth/mdio_planted.txt; exit $$status

$(BUILD)/sim/Veth_tb: $(RTL) $(COMMON) $(PRIMITIVES) $(TB) $(CPP) $(ROOT)/sim/eth/rgmii_host.h
	@mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -j 8 --Mdir $(BUILD)/sim --top-module eth_tb \
	  -Wall -Wno-fatal --timescale 1ps/1ps -CFLAGS "-O2 -I$(ROOT)/sim/eth" -O3 $(ROOT)/tb/eth/lint.vlt \
	  $(PACKAGES) $(filter-out $(PACKAGES),$(RTL)) $(COMMON) $(PRIMITIVES) $(TB) $(CPP) \
	  > $(BUILD)/verilate.log 2>&1 || { tail -40 $(BUILD)/verilate.log; exit 1; }
	@grep -E "^%Warning" $(BUILD)/verilate.log | grep -v -e "/sim/ecp5/" -e "/sim/eth/" -e "/rtl/common/" -e "/tb/eth/" || true

# four-state run: no unknown output after reset, one arp exchange
fourstate: $(RTL) $(COMMON) $(PRIMITIVES) $(ROOT)/tb/eth/eth_fourstate.sv
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -o $(BUILD)/fourstate.vvp -s eth_fourstate $(PACKAGES) $(filter-out $(PACKAGES),$(RTL)) \
	  $(COMMON) $(PRIMITIVES) $(ROOT)/tb/eth/eth_fourstate.sv 2>&1 | { grep -v "sorry: constant selects" || true; }
	$(VVP) -n $(BUILD)/fourstate.vvp | tee $(BUILD)/fourstate.log
	@tail -1 $(BUILD)/fourstate.log | grep -q "^1 passed, 0 failed$$"

lint: $(RTL) $(COMMON) $(PRIMITIVES)
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module eth_unit $(ROOT)/tb/eth/lint.vlt \
	  $(PACKAGES) $(filter-out $(PACKAGES),$(RTL)) $(COMMON)
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module eth_rgmii $(ROOT)/tb/eth/lint.vlt \
	  $(ROOT)/rtl/eth/eth_rgmii.sv $(PRIMITIVES)

# out-of-context timing; the rgmii layer is i/o logic and is placed with the shell
timing: $(BUILD)/eth_ooc.json
	$(NEXTPNR) --85k --package CABGA554 --speed 8 --out-of-context --seed $(SEED) \
	  --json $(BUILD)/eth_ooc.json --pre-pack $(ROOT)/tb/eth/ooc_clocks.py \
	  --report $(BUILD)/eth_ooc_report.json --log $(BUILD)/nextpnr.log

$(BUILD)/eth_ooc.json: $(RTL) $(COMMON)
	@mkdir -p $(BUILD)
	$(YOSYS) -q -l $(BUILD)/yosys.log -p "read_slang $(PACKAGES) $(filter-out $(PACKAGES),$(RTL)) $(COMMON) \
	  --top eth_unit; synth_ecp5 -nowidelut -top eth_unit -json $@; tee -o $(BUILD)/utilization.txt stat"

.PHONY: test mdio mdio-planted fourstate lint timing
