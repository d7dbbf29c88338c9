# link receiver unit tests, out-of-context timing and the C/D pin check
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/link
SEEDS ?= 1 2 3 4 5 6

ECP5_MODELS := $(addprefix $(ROOT)/sim/ecp5/,DELAYF.v IDDRX2F.v ECLKSYNCB.v CLKDIVF.v EHXPLLL.v)
COMMON      := $(addprefix $(ROOT)/rtl/common/,pet_pkg.sv sync_bits.sv reset_sync.sv reset_copy.sv async_fifo.sv handshake_word.sv)
LINK_RTL    := $(ROOT)/rtl/link/link_pkg.sv \
               $(addprefix $(ROOT)/rtl/link/,link_gearbox.sv link_decoder.sv link_parser.sv link_window.sv \
               link_tracker.sv link_counters.sv lane_fifo.sv link_rx.sv link_side.sv) $(ROOT)/rtl/top/link_registers.sv
RECEIVER    := $(LINK_RTL) $(addprefix $(ROOT)/rtl/link/,link_phy.sv link_receiver.sv)
TB          := $(addprefix $(ROOT)/sim/link/,link_tb_pkg.sv link_driver.sv link_rx_tb.sv)
VERILATOR   := verilator --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint decoder fifo link wander icarus speed ooc pins equiv clean

all: lint decoder fifo link icarus

# the vendor cell stubs stand in for the I/O primitives
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

lint:
	verilator --lint-only -Wall --top-module link_receiver $(ROOT)/sim/link/lint.vlt $(CELLS) $(COMMON) $(RECEIVER)
	verilator --lint-only -Wall --top-module reset_sync $(ROOT)/sim/link/lint.vlt $(COMMON)
	verilator --lint-only -Wall --top-module handshake_word $(ROOT)/sim/link/lint.vlt $(COMMON)
	verilator --lint-only -Wall --top-module async_fifo -GSPLIT=1 $(ROOT)/sim/link/lint.vlt $(COMMON)
	verilator --lint-only -Wall --top-module async_fifo -GSPLIT=2 $(ROOT)/sim/link/lint.vlt $(COMMON)

$(BUILD)/decoder/sim: $(ROOT)/rtl/common/pet_pkg.sv $(ROOT)/rtl/link/link_decoder.sv $(ROOT)/sim/link/link_tb_pkg.sv $(ROOT)/sim/link/link_decoder_tb.sv
	mkdir -p $(BUILD)/decoder
	$(VERILATOR) --top-module link_decoder_tb -Mdir $(BUILD)/decoder -o sim $^

decoder: $(BUILD)/decoder/sim
	$<

$(BUILD)/fifo/sim: $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/sim/link/async_fifo_tb.sv
	mkdir -p $(BUILD)/fifo
	$(VERILATOR) --top-module async_fifo_tb -Mdir $(BUILD)/fifo -o sim $^

# write and read clocks of 125 and 90 MHz, both ways, equal, and far apart
fifo: $(BUILD)/fifo/sim
	cd $(BUILD)/fifo && \
	  ( ./sim +seed=1 > r1.log & ./sim +seed=2 > r2.log & \
	    ./sim +seed=3 +write_period=11111 +read_period=8000 > r3.log & \
	    ./sim +seed=4 +write_period=10000 +read_period=10000 > r4.log & \
	    ./sim +seed=5 +write_period=8000 +read_period=37000 > r5.log & \
	    ./sim +seed=6 +write_period=37000 +read_period=8000 > r6.log & wait ) ; \
	  tail -qn1 r?.log ; ! grep -L "^[0-9]* passed, 0 failed" r?.log | grep .

$(BUILD)/link1/sim: $(ECP5_MODELS) $(COMMON) $(RECEIVER) $(TB)
	mkdir -p $(BUILD)/link1
	$(VERILATOR) --top-module link_rx_tb -Mdir $(BUILD)/link1 -o sim $^

$(BUILD)/link2/sim: $(ECP5_MODELS) $(COMMON) $(RECEIVER) $(TB)
	mkdir -p $(BUILD)/link2
	$(VERILATOR) --top-module link_rx_tb -GLINKS=2 -Mdir $(BUILD)/link2 -o sim $^

# random seeds on one and two links, falling and rising phase ramps, a wander at the drift limit
# with markers 64 us apart, and resets in mid-traffic, JOBS at a time
JOBS ?= 3

link: $(BUILD)/link1/sim $(BUILD)/link2/sim
	cd $(BUILD) && rm -f link1/*.log link2/*.log && \
	  ( for s in $(SEEDS); do echo "link1/sim +seed=$$s > link1/s$$s.log"; echo "link2/sim +seed=$$s > link2/s$$s.log"; done ; \
	    echo "link1/sim +seed=7 +ramp=-4 > link1/ramp_down.log"; echo "link2/sim +seed=9 +ramp=-4 > link2/ramp_down.log"; \
	    echo "link1/sim +seed=11 +ramp=4 > link1/ramp_up.log"; echo "link2/sim +seed=8 +resets > link2/resets.log"; \
	    echo "link1/sim +seed=31 +wander_ps_per_ms=150 > link1/wander.log"; \
	    echo "link1/sim +seed=10 +resets > link1/resets.log"; echo "link2/sim +seed=12 +jitter=100 +delayf_tap_ps=22 > link2/spread.log" ) | \
	  xargs -P $(JOBS) -I{} sh -c '{}' ; \
	  grep -H "^[0-9]* passed" link1/*.log link2/*.log ; ! grep -L "^[0-9]* passed, 0 failed" link1/*.log link2/*.log | grep .

# the wander on more seeds, three at a time
WANDER_SEEDS ?= 31 32 33 34 35 36

wander: $(BUILD)/link1/sim
	mkdir -p $(BUILD)/wander
	cd $(BUILD)/wander && rm -f *.log && \
	  echo $(WANDER_SEEDS) | tr ' ' '\n' | xargs -P 3 -I{} sh -c '../link1/sim +seed={} +wander_ps_per_ms=150 > s{}.log' ; \
	  grep -H "^[0-9]* passed" *.log ; ! grep -L "^[0-9]* passed, 0 failed" *.log | grep .

# short four-state runs
icarus:
	mkdir -p $(BUILD)/icarus
	rm -f $(BUILD)/icarus/*.log
	iverilog -g2012 -o $(BUILD)/icarus/link1.vvp -s link_rx_tb $(ECP5_MODELS) $(COMMON) $(RECEIVER) $(TB) 2> $(BUILD)/icarus/build.txt
	iverilog -g2012 -o $(BUILD)/icarus/link2.vvp -s link_rx_tb -P link_rx_tb.LINKS=2 $(ECP5_MODELS) $(COMMON) $(RECEIVER) $(TB) 2>> $(BUILD)/icarus/build.txt
	iverilog -g2012 -o $(BUILD)/icarus/fifo.vvp $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/sim/link/async_fifo_tb.sv 2>> $(BUILD)/icarus/build.txt
	cd $(BUILD)/icarus && \
	  ( vvp -n link1.vvp +seed=1 +run_us=120 > link1.log & vvp -n link2.vvp +seed=2 +run_us=150 +resets > link2.log & \
	    vvp -n fifo.vvp +run_us=100 > fifo.log & wait ) ; \
	  grep -H "^[0-9]* passed" *.log ; ! grep -L "^[0-9]* passed, 0 failed" *.log | grep .

$(BUILD)/link16/sim: $(ECP5_MODELS) $(COMMON) $(RECEIVER) $(TB)
	mkdir -p $(BUILD)/link16
	$(VERILATOR) --top-module link_rx_tb -GLINKS=16 -Mdir $(BUILD)/link16 -o sim $^

# sixteen links for 100 us, the size of the top-level run
speed: $(BUILD)/link16/sim
	cd $(BUILD)/link16 && ./sim +seed=3 +run_us=100 | tee speed.log | tail -4 ; grep -q "^[0-9]* passed, 0 failed" speed.log

# eight receivers on one clock with their shared engine, counters and register bridge, as on
# one side of the device, out of context behind a register for each sampled word, two seeds at
# a time
OOC_SEEDS ?= 1 2 3 4

ooc:
	mkdir -p $(BUILD)/ooc
	cd $(BUILD)/ooc && yosys -q -l side.log -p "read_slang $(COMMON) $(LINK_RTL) $(ROOT)/sim/link/ooc/side_sampled.sv \
	  --top side_sampled; synth_ecp5 -nowidelut -top side_sampled -json side.json"
	cd $(BUILD)/ooc && rm -f side_s*.log && \
	  echo $(OOC_SEEDS) | tr ' ' '\n' | xargs -P 2 -I{} sh -c 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	    --out-of-context --json side.json --placer static --pre-pack $(ROOT)/sim/link/ooc/clocks.py \
	    --seed {} --report side_s{}.json > side_s{}.log 2>&1' ; \
	  grep -H "Max frequency for clock" side_s*.log ; grep -H "TRELLIS_COMB:\|TRELLIS_FF:\|TRELLIS_RAMW:\|DP16KD:" side_s$(firstword $(OOC_SEEDS)).log

pins:
	$(ROOT)/sim/link/ooc/pins_cd.sh $(BUILD)/pins

clean:
	rm -rf $(BUILD)

# the gearbox proved cycle for cycle equal to an earlier revision (REF)
REF ?= bcaf79c

equiv:
	mkdir -p $(BUILD)/equiv
	git -C $(ROOT) show $(REF):rtl/link/link_gearbox.sv > $(BUILD)/equiv/ref_gearbox.sv
	yosys -q -l $(BUILD)/equiv/equiv.log -p " \
	  read_slang $(BUILD)/equiv/ref_gearbox.sv --top link_gearbox; rename link_gearbox gold; design -stash gold; \
	  read_slang $(ROOT)/rtl/link/link_gearbox.sv --top link_gearbox; rename link_gearbox gate; design -stash gate; \
	  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; proc; opt_clean; \
	  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 4; equiv_status -assert"
	@grep -E 'Of those cells|Equivalence successfully proven' $(BUILD)/equiv/equiv.log
