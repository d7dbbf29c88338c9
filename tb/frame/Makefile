ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/frame
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps -j 0 -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2
RTL ?= $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/frame/frame_controller.sv
SOURCES := $(RTL) frame_tb.sv

test: $(BUILD)/Vframe_tb
	@cd $(BUILD) && timeout 300 ./Vframe_tb > frame.log 2>&1; status=$$?; \
	if [ $$status = 0 ] && grep -qxE '[0-9]+ passed, 0 failed' frame.log; then \
	  grep -xE '[0-9]+ passed, [0-9]+ failed' frame.log; \
	else echo "frame controller FAILED:"; grep -v '^- ' frame.log | tail -n 20; exit 1; fi

$(BUILD)/Vframe_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module frame_tb --Mdir $(BUILD)/obj -o ../Vframe_tb \
	  $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 40 $(BUILD)/build.log; exit 1; }

# out-of-context timing of the unit alone, four seeds side by side
FREQ ?= 120
SEEDS ?= 1 2 3 4
OOC := $(BUILD)/ooc

timing: $(OOC)/frame_controller.json
	@cd $(OOC) && status=0; \
	for seed in $(SEEDS); do ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	  --json frame_controller.json --freq $(FREQ) --seed $$seed > pnr_$$seed.log 2>&1; \
	  echo $$? > pnr_$$seed.status ) & done; wait; \
	for seed in $(SEEDS); do echo "seed $$seed: $$(grep 'Max frequency' pnr_$$seed.log | tail -n 1 | sed 's/Info: //')"; \
	  [ "$$(cat pnr_$$seed.status)" = 0 ] || status=1; done; \
	grep -E '^Info:[[:space:]]+(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):' pnr_$(firstword $(SEEDS)).log | sed -E 's/Info:[[:space:]]+/  /'; exit $$status

$(OOC)/frame_controller.json: $(RTL)
	@mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log -p "read_slang $^ --top frame_controller; synth_ecp5 -nowidelut -top frame_controller -json $@"

clean:
	rm -rf $(BUILD)

.PHONY: test timing clean
