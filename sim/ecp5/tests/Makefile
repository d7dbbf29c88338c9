# unit tests of the block RAM and multiplier models, in Icarus and in Verilator
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/verif/models
MODELS := $(ROOT)/sim/ecp5
VERILATOR := verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

DP16KD_FILES := $(MODELS)/DP16KD.v dp16kd_vector.sv tb_dp16kd.sv
MULT_FILES := $(MODELS)/MULT18X18D.v tb_mult18x18d.sv

test: icarus verilator

# each run must exit cleanly and close on 0 failed
define check
	@$(1) > $(2) 2>&1; status=$$?; result=$$(grep -xE '[0-9]+ passed, [0-9]+ failed' $(2) | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$result" | grep -q ' 0 failed$$'; then echo "$(notdir $(2)): $$result"; \
	else echo "$(notdir $(2)) FAILED: $${result:-no result line}"; grep '^FAIL' $(2) | head -n 10; exit 1; fi
endef

$(BUILD)/icarus/tb_dp16kd.vvp: $(DP16KD_FILES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_dp16kd -o $@ $^

$(BUILD)/icarus/tb_mult18x18d.vvp: $(MULT_FILES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_mult18x18d -o $@ $^

icarus: $(BUILD)/icarus/tb_dp16kd.vvp $(BUILD)/icarus/tb_mult18x18d.vvp
	$(call check,vvp -n $(BUILD)/icarus/tb_dp16kd.vvp,$(BUILD)/icarus_dp16kd.log)
	$(call check,vvp -n $(BUILD)/icarus/tb_mult18x18d.vvp,$(BUILD)/icarus_mult18x18d.log)

$(BUILD)/verilator/dp16kd/sim: $(DP16KD_FILES)
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module tb_dp16kd -Mdir $(dir $@) -o sim $^ > $(BUILD)/verilator_dp16kd_build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator_dp16kd_build.log; exit 1; }

$(BUILD)/verilator/mult18x18d/sim: $(MULT_FILES)
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module tb_mult18x18d -Mdir $(dir $@) -o sim $^ > $(BUILD)/verilator_mult18x18d_build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/verilator_mult18x18d_build.log; exit 1; }

verilator: $(BUILD)/verilator/dp16kd/sim $(BUILD)/verilator/mult18x18d/sim
	$(call check,$(BUILD)/verilator/dp16kd/sim,$(BUILD)/verilator_dp16kd.log)
	$(call check,$(BUILD)/verilator/mult18x18d/sim,$(BUILD)/verilator_mult18x18d.log)

# every fault of planted.txt, one at a time in a copy of its model, must make its test fail
planted:
	python3 plant.py $(BUILD)/planted

clean:
	rm -rf $(BUILD)

.PHONY: test icarus verilator planted clean
