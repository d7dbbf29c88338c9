ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/verif/fourstate
# RTL_DIR may name a copy of rtl/
RTL_DIR ?= $(ROOT)/rtl
# Icarus reads a package before its users, and only pet_pkg is imported by another package
FIRST_PACKAGES := $(RTL_DIR)/common/pet_pkg.sv
PACKAGES := $(FIRST_PACKAGES) $(filter-out $(FIRST_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*/*_pkg.sv)))
SOURCES := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(RTL_DIR)/*/*.sv))
MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v) $(ROOT)/sim/sram/zbt_sram.sv
BENCH := $(ROOT)/tb/fourstate/tb_fourstate.sv
IMAGE ?= 0
IVERILOG := iverilog -g2012 -s tb_fourstate -Ptb_fourstate.IMAGE=$(IMAGE)
# +reset_ns, +settle_ns and +check_ns change the windows
PLUSARGS ?=

# a run passes when it exits cleanly and closes on 0 failed
define verdict
	status=$$?; result=$$(grep -xE '[0-9]+ passed, [0-9]+ failed' $(1) | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$result" | grep -q ' 0 failed$$'; then echo "$(2): $$result"; \
	else echo "$(2) FAILED: $${result:-no result line}"; grep -E '^FAIL|unknown in' $(1) | head -n 20; exit 1; fi
endef

# pet_top in Icarus: board reset, release, settling, then every control output sampled for unknowns
test:
	@mkdir -p $(BUILD)
	@$(IVERILOG) -o $(BUILD)/tb_fourstate.vvp $(SOURCES) $(MODELS) $(BENCH) > $(BUILD)/compile.log 2>&1 || \
	  { grep -v 'sorry: constant selects' $(BUILD)/compile.log | head -n 60; \
	    echo "fourstate: Icarus does not accept the design, see $(BUILD)/compile.log"; echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(BUILD)/tb_fourstate.vvp $(PLUSARGS) > $(BUILD)/run.log 2>&1; $(call verdict,$(BUILD)/run.log,fourstate)

# the bench on a stand-in top: clean must pass, and an unreset flop and a floating pin must fail
self-check:
	@mkdir -p $(BUILD)/self
	@for variant in CLEAN PLANT_UNKNOWN PLANT_FLOATING; do \
	  $(IVERILOG) -D$$variant -o $(BUILD)/self/$$variant.vvp stub_top.sv $(ROOT)/sim/sram/zbt_sram.sv $(BENCH) || exit 1; \
	  vvp -n $(BUILD)/self/$$variant.vvp > $(BUILD)/self/$$variant.log 2>&1; echo $$? > $(BUILD)/self/$$variant.status; \
	done; \
	clean=$$(cat $(BUILD)/self/CLEAN.status); unknown=$$(cat $(BUILD)/self/PLANT_UNKNOWN.status); \
	floating=$$(cat $(BUILD)/self/PLANT_FLOATING.status); \
	grep -xE '[0-9]+ passed, [0-9]+ failed' $(BUILD)/self/*.log; \
	if [ $$clean -eq 0 ] && [ $$unknown -ne 0 ] && [ $$floating -ne 0 ] && \
	   grep -q 'FAIL error_led' $(BUILD)/self/PLANT_UNKNOWN.log && grep -q 'FAIL lane_out' $(BUILD)/self/PLANT_FLOATING.log; then \
	  echo "self-check: clean passes, both planted faults caught"; echo "3 passed, 0 failed"; \
	else echo "self-check FAILED"; echo "0 passed, 1 failed"; exit 1; fi

clean:
	rm -rf $(BUILD)

.PHONY: test self-check clean
