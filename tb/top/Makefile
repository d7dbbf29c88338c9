ROOT := $(abspath ../..)
VERILATOR ?= verilator
IMAGE ?= 0
# each image has its own build, so that both can stand side by side
BUILD ?= $(ROOT)/build/top$(if $(filter 1,$(IMAGE)),_service)
NFOV_MAX ?= 3
JOBS ?= 4
# compile jobs of the Verilator build, 0 for every core
BUILD_JOBS ?= 0
# RTL_DIR may name a copy of rtl/ with a planted fault
RTL_DIR ?= $(ROOT)/rtl
PET_TOP ?= $(RTL_DIR)/top/pet_top.sv

FIRST_PACKAGES := $(RTL_DIR)/common/pet_pkg.sv $(RTL_DIR)/eth/eth_pkg.sv
PACKAGES := $(FIRST_PACKAGES) $(filter-out $(FIRST_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*/*_pkg.sv)))
RTL := $(filter-out $(PACKAGES) $(RTL_DIR)/top/pet_top.sv,$(wildcard $(RTL_DIR)/*/*.sv)) $(PET_TOP)
MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v) $(ROOT)/sim/link/link_tb_pkg.sv $(ROOT)/sim/link/link_driver.sv \
          $(ROOT)/sim/listmode/listmode_receiver.sv $(ROOT)/sim/sram/zbt_sram.sv $(ROOT)/sim/eth/mdio_phy.sv
BENCH := $(ROOT)/tb/top/tb_top.sv
CPP := $(ROOT)/tb/top/tb_top.cpp $(ROOT)/tb/top/service.cpp $(ROOT)/sim/eth/rgmii_host.cpp
HEADERS := $(ROOT)/tb/top/registers.h $(ROOT)/tb/top/service.h $(ROOT)/sim/eth/rgmii_host.h $(wildcard $(ROOT)/refmodel/*.h)
REFMODEL := $(BUILD)/refmodel/librefmodel.a

VFLAGS := --cc --exe --build --timing -j $(BUILD_JOBS) --timescale 1ps/1ps -Wall -Wno-fatal -Wno-lint -Wno-style \
          -Wno-UNOPTFLAT -O3 --top-module tb_top -GIMAGE=$(IMAGE) -GNFOV_MAX=$(NFOV_MAX) \
          -CFLAGS "-O2 -std=c++17 -I$(ROOT)/refmodel -I$(ROOT)/sim/eth -I$(ROOT)/tb/top" \
          -LDFLAGS "$(REFMODEL)"

RUNS ?= $(BUILD)/runs
SIM := $(BUILD)/sim/Vtb_top
COVERAGE_SIM := $(BUILD)/coverage/Vtb_top

# short runs for CI, and the directed cases of the design review
CI_CASES := top_ci top_phy_reset_in_frame top_eth_registers
REVIEW_CASES := top_negative_offsets top_relock_slowest_lane top_closed_energy_window top_full_outage \
                top_timeout_at_limit top_outage_across_frames top_register_write_mid_frame top_short_frames \
                top_dropped_datagram top_reset_during_readout top_late_lane top_sram_reset_at_fence \
                top_marker_order top_swap_wait top_hot_block top_reset_link_left top_reset_link_right \
                top_reset_core top_reset_sram top_reset_eth top_gain_tables top_write_while_armed \
                top_explicit_boundaries top_preamble_drift top_register_decode top_error_led \
                top_acknowledge_in_readout top_reset_core_after_commit top_lost_link_ahead top_frozen_lane \
                top_reset_core_at_crossing top_cut_frames top_rejoin_frozen
ALL_CASES := $(CI_CASES) $(REVIEW_CASES)

# service image (IMAGE=1): the short case, then every case; the loop case runs with service-loop
SERVICE_CI_CASES := top_service_ci
SERVICE_CASES := top_service_ci top_service_recovery top_service_link_rejoin top_service_settings_write \
                 top_service_slow_ack top_service_reset_link_left top_service_reset_link_right \
                 top_service_reset_core top_service_reset_sram top_service_reset_eth \
                 top_service_core_after_commit top_service_board_reset

ci: $(SIM) self-check
	@$(MAKE) --no-print-directory run CASES="$(CI_CASES)" BINARY=$(SIM)

all: $(SIM)
	@$(MAKE) --no-print-directory run CASES="$(ALL_CASES)" BINARY=$(SIM)

# full-length rate runs, outside CI; single-threaded, since a --threads build runs slower
RATE_CASES := top_rate_frame top_rate_prompts top_rate_relock

rates: $(SIM)
	@status=0; $(MAKE) --no-print-directory run CASES="$(RATE_CASES)" BINARY=$(SIM) || status=1; \
	python3 $(ROOT)/tb/top/rate_summary.py $(RUNS) $(RATE_CASES) || status=1; exit $$status

# one case: make case CASE=top_ci
case: $(SIM)
	@$(MAKE) --no-print-directory run CASES="$(CASE)" BINARY=$(SIM)

run:
	@mkdir -p $(RUNS)
	@printf '%s\n' $(CASES) | xargs -P $(JOBS) -I NAME sh -c \
	  '$(BINARY) $(ROOT)/tests/cases/NAME.cfg $(RUNS)/NAME $(RUN_SETTINGS) > $(RUNS)/NAME.log 2>&1; echo $$? > $(RUNS)/NAME.status'
	@status=0; \
	for name in $(CASES); do \
	  result=$$(grep -xE '[0-9]+ passed, [0-9]+ failed' $(RUNS)/$$name.log | tail -n 1); \
	  if [ "$$(cat $(RUNS)/$$name.status)" = 0 ] && echo "$$result" | grep -q ' 0 failed$$'; then \
	    echo "$$name: $$result"; \
	  else echo "$$name FAILED: $${result:-no result line}"; grep -E '^FAIL' $(RUNS)/$$name.log | head -n 8; status=1; fi; \
	done; exit $$status

$(REFMODEL): $(wildcard $(ROOT)/refmodel/*.cpp) $(wildcard $(ROOT)/refmodel/*.h)
	$(MAKE) -C $(ROOT)/refmodel BUILD=$(BUILD)/refmodel $(REFMODEL)

$(SIM): $(PACKAGES) $(RTL) $(MODELS) $(BENCH) $(CPP) $(HEADERS) $(REFMODEL)
	@mkdir -p $(BUILD)/sim
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/sim $(PACKAGES) $(RTL) $(MODELS) $(BENCH) $(CPP) \
	  > $(BUILD)/sim.log 2>&1 || { grep -E '%Error' $(BUILD)/sim.log | head -n 30; tail -n 20 $(BUILD)/sim.log; exit 1; }

service-image:
	@test "$(IMAGE)" = 1 || { echo "the service cases need IMAGE=1"; echo "0 passed, 1 failed"; exit 1; }

service-ci: service-image $(SIM)
	@$(MAKE) --no-print-directory self-check SELF_CHECK_CASE=top_service_ci
	@for fault in 'sweep bin 0x' ' peak valid ' ' x -*[0-9]*, model ' 'module 9 offset recovered' \
	  ' whole step cycles ' 'module 3 offset in effect ' ' status 0x.*(result 1'; do \
	  grep -q "^FAIL.*$$fault" $(RUNS)/self_planted.log || { echo "planted service fault '$$fault' not caught"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory run CASES="$(SERVICE_CI_CASES)" BINARY=$(SIM)

service: service-image $(SIM)
	@$(MAKE) --no-print-directory run CASES="$(SERVICE_CASES)" BINARY=$(SIM)

# The service loop: a sweep on planted offsets in the service image, whose solved offsets,
# read over Ethernet, are loaded into the clinical image for a run on the same input. The
# clinical run must show every pair's true-coincidence peak within one delay step of zero.
LOOP_CASE := top_service_loop
SERVICE_BUILD ?= $(ROOT)/build/top_service
CLINICAL_BUILD ?= $(ROOT)/build/top
LOOP_STEP = $(shell sed -n 's/^sweep_step *= *//p' $(ROOT)/tests/cases/$(LOOP_CASE).cfg)

service-loop:
	@$(MAKE) --no-print-directory IMAGE=1 BUILD=$(SERVICE_BUILD) $(SERVICE_BUILD)/sim/Vtb_top
	@$(MAKE) --no-print-directory IMAGE=0 BUILD=$(CLINICAL_BUILD) $(CLINICAL_BUILD)/sim/Vtb_top
	@rm -f $(SERVICE_BUILD)/runs/$(LOOP_CASE)/solved_offsets.txt
	@status=0; \
	$(MAKE) --no-print-directory IMAGE=1 BUILD=$(SERVICE_BUILD) run CASES=$(LOOP_CASE) \
	  BINARY=$(SERVICE_BUILD)/sim/Vtb_top RUNS=$(SERVICE_BUILD)/runs || status=1; \
	$(MAKE) --no-print-directory IMAGE=0 BUILD=$(CLINICAL_BUILD) run CASES=$(LOOP_CASE) \
	  BINARY=$(CLINICAL_BUILD)/sim/Vtb_top RUNS=$(CLINICAL_BUILD)/runs_loop \
	  RUN_SETTINGS="--set image=clinical --set bench.offsets_from=$(SERVICE_BUILD)/runs/$(LOOP_CASE)/solved_offsets.txt \
	  --set bench.recovery_frame=-1 --set bench.prompt_peak_step=$(LOOP_STEP)" || status=1; \
	echo "the same clinical run without the solved offsets must fail its peak check:"; \
	if $(MAKE) --no-print-directory IMAGE=0 BUILD=$(CLINICAL_BUILD) run CASES=$(LOOP_CASE) \
	  BINARY=$(CLINICAL_BUILD)/sim/Vtb_top RUNS=$(CLINICAL_BUILD)/runs_loop_unloaded \
	  RUN_SETTINGS="--set image=clinical --set bench.recovery_frame=-1 --set bench.prompt_peak_step=$(LOOP_STEP)"; \
	then echo "service loop FAILED: the peak check passed without the solved offsets"; status=1; \
	elif grep -q '^FAIL pair .*true-coincidence peak' $(CLINICAL_BUILD)/runs_loop_unloaded/$(LOOP_CASE).log; \
	then echo "peak check caught the planted offsets"; \
	else echo "service loop FAILED: the run without the solved offsets failed for another reason"; status=1; fi; \
	exit $$status

# the comparisons alone, on results taken from the model: clean must pass, planted must fail
SELF_CHECK_CASE ?= top_ci
self-check: $(SIM)
	@mkdir -p $(RUNS)
	@$(SIM) $(ROOT)/tests/cases/$(SELF_CHECK_CASE).cfg $(RUNS)/self_clean --self-check clean > $(RUNS)/self_clean.log 2>&1; \
	clean=$$?; $(SIM) $(ROOT)/tests/cases/$(SELF_CHECK_CASE).cfg $(RUNS)/self_planted --self-check planted > $(RUNS)/self_planted.log 2>&1; \
	planted=$$?; tail -n 1 $(RUNS)/self_clean.log; tail -n 1 $(RUNS)/self_planted.log; \
	if [ $$clean -eq 0 ] && [ $$planted -ne 0 ] && [ $$(grep -c '^FAIL' $(RUNS)/self_planted.log) -ge 4 ]; then \
	  echo "self-check: clean passes, planted faults caught"; else echo "self-check FAILED"; exit 1; fi

# line coverage of the RTL over every case
$(COVERAGE_SIM): $(PACKAGES) $(RTL) $(MODELS) $(BENCH) $(CPP) $(HEADERS) $(REFMODEL)
	@mkdir -p $(BUILD)/coverage
	$(VERILATOR) $(VFLAGS) --coverage-line --Mdir $(BUILD)/coverage $(PACKAGES) $(RTL) $(MODELS) $(BENCH) $(CPP) \
	  > $(BUILD)/coverage.log 2>&1 || { grep -E '%Error' $(BUILD)/coverage.log | head -n 30; exit 1; }

# The target is met or missed on what the cases reach, so a failing case does not stop it,
# but a case that leaves no coverage data fails the target. Every RTL file that the image
# elaborates is counted, from the source attributes of the image's elaborated netlist, so a
# file with procedural lines that left no coverage data fails the target too.
COVERAGE_RUNS := $(BUILD)/coverage_runs
COVERAGE_CASES := $(if $(filter 1,$(IMAGE)),$(SERVICE_CASES),$(ALL_CASES))
COVERAGE_DESIGN := $(BUILD)/coverage_design.json
$(COVERAGE_DESIGN): $(PACKAGES) $(RTL)
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/coverage_design.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  -v $(ROOT)/flow/ecp5_io_cells.v $$(sed 's|^rtl/|$(RTL_DIR)/|' $(ROOT)/flow/sources.f | tr '\n' ' ') \
	  --top pet_top -G IMAGE=$(IMAGE) -G NFOV_MAX=$(NFOV_MAX); hierarchy -top pet_top; write_json $@"

coverage: $(COVERAGE_SIM) $(COVERAGE_DESIGN)
	rm -rf $(COVERAGE_RUNS)
	-@$(MAKE) --no-print-directory run CASES="$(COVERAGE_CASES)" BINARY=$(COVERAGE_SIM) RUNS=$(COVERAGE_RUNS)
	verilator_coverage --write-info $(BUILD)/coverage.info $(COVERAGE_RUNS)/*/coverage.dat
	python3 $(ROOT)/tb/top/coverage_summary.py $(BUILD)/coverage.info $(RTL_DIR) 90 --design $(COVERAGE_DESIGN) \
	  --cases $(COVERAGE_RUNS) $(COVERAGE_CASES) --uncovered $(BUILD)/coverage_uncovered.txt

# smoke test of a synthesized netlist: make netlist NETLIST=pet_top.json (or a Verilog netlist);
# the ECP5 cells come from the yosys simulation library and sim/ecp5
NETLIST ?=
YOSYS_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
# cells_sim.v declares DP16KD as a black box, so its generic cells are read alone and
# sim/ecp5 supplies the block RAM and multiplier. The yosys TRELLIS_IO is dropped because
# Verilator takes its compare of T with z for a tristate port.
GENERIC_CELLS := $(BUILD)/netlist/generic_cells.v
NETLIST_MODELS ?= $(GENERIC_CELLS) $(YOSYS_CELLS)/ccu2c_sim.vh $(wildcard $(ROOT)/sim/ecp5/*.v)
NETLIST_SIM := $(BUILD)/netlist/Vtb_top

netlist: $(REFMODEL)
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || { echo "netlist: NETLIST=<synthesized pet_top> is required"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(BUILD)/netlist
	awk '/^module TRELLIS_IO/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
	  $(YOSYS_CELLS)/common_sim.vh > $(GENERIC_CELLS)
	@case "$(NETLIST)" in \
	  *.json) yosys -q -p "read_json $(NETLIST); write_verilog -noattr $(BUILD)/netlist/pet_top_netlist.v" ;; \
	  *) cp $(NETLIST) $(BUILD)/netlist/pet_top_netlist.v ;; esac
	$(VERILATOR) $(VFLAGS) --build-jobs $(JOBS) -DPET_NETLIST -DNO_INCLUDES +incdir+$(YOSYS_CELLS) --Mdir $(BUILD)/netlist \
	  $(BUILD)/netlist/pet_top_netlist.v $(NETLIST_MODELS) $(filter-out %.v,$(MODELS)) $(BENCH) $(CPP) \
	  > $(BUILD)/netlist.log 2>&1 || { grep -E '%Error' $(BUILD)/netlist.log | head -n 30; echo "0 passed, 1 failed"; exit 1; }
	@$(MAKE) --no-print-directory run CASES="top_netlist_smoke" BINARY=$(NETLIST_SIM)

# the design synthesized by flow/synth.sh into BUILD, then the smoke case on it
synth-netlist: $(REFMODEL)
	$(ROOT)/flow/synth.sh $(IMAGE) $(NFOV_MAX) $(BUILD)/synth
	@$(MAKE) --no-print-directory netlist NETLIST=$(BUILD)/synth/pet_top.json

# four-state run of pet_top in Icarus, see tb/fourstate
fourstate:
	@$(MAKE) --no-print-directory -C $(ROOT)/tb/fourstate test RTL_DIR=$(RTL_DIR)

clean:
	rm -rf $(BUILD)

.PHONY: ci all rates case run self-check coverage netlist synth-netlist fourstate clean service-image service-ci service \
        service-loop
