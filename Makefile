# build outputs go to build/, which may be a link to a cache folder
BUILD := build
ABS_BUILD = $(abspath $(BUILD))
export TMPDIR ?= /tmp

.PHONY: test checks docs lint elaborate pins mutations refmodel-test model-test stats-short unit-tests tools-test \
        synth pack sync-check pnr pnr-service lock-check shell-lock top-test top-test-clinical top-test-service model \
        stats-long rates clean

# the CI subset, run by .ci/run; the checks run side by side, each one's output kept together
test:
	$(MAKE) --no-print-directory -j 6 --output-sync=recurse checks
	@echo "test: every check passed"

checks: docs lint pins refmodel-test model-test stats-short unit-tests top-test tools-test mutations pack sync-check

docs:
	python3 tools/doc_check.py doc/*.rst tb/top/README.rst tb/fourstate/README.rst sim/ecp5/README.rst

# both images under Verilator's default warnings; any warning fails. The
# timescale warning is off because only the cell library declares a timescale.
lint:
	mkdir -p $(BUILD)/lint
	sed 's|^|$(CURDIR)/|' flow/sources.f > $(BUILD)/lint/sources.f
	for image in 0 1; do \
	  verilator --lint-only --top-module pet_top -GIMAGE=$$image -GNFOV_MAX=3 -Wno-TIMESCALEMOD \
	    $$(yosys-config --datdir)/ecp5/cells_bb.v flow/ecp5_io_cells.v -f $(BUILD)/lint/sources.f || exit 1; \
	done

# the synthesis front end alone, the build step of a planted fault in the RTL
elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v flow/ecp5_io_cells.v \
	  $$(sed 's|^|$(CURDIR)/|' flow/sources.f | tr '\n' ' ') --top pet_top -G IMAGE=0 -G NFOV_MAX=3; hierarchy -top pet_top" \
	  || { grep -A 3 'error:' $(BUILD)/elaborate.log; exit 1; }

pins:
	mkdir -p $(BUILD)/pins
	python3 tools/pinplan.py --lpf $(BUILD)/pins/pins.lpf --table $(BUILD)/pins/pin_table.rst
	cmp $(BUILD)/pins/pins.lpf constraints/pins.lpf
	cmp $(BUILD)/pins/pin_table.rst doc/pin_table.rst

refmodel-test:
	$(MAKE) -C refmodel test test-planted cross cases

model-test:
	$(MAKE) -C tests/model test planted

stats-short:
	$(MAKE) -C tests/stats short planted

unit-tests:
	$(MAKE) -C sim/link lint decoder fifo link
	$(MAKE) -C tb/coinc test
	$(MAKE) -C tb/cond test
	$(MAKE) -C tb/listmode test
	$(MAKE) -C tb/eth test
	$(MAKE) -C tb/estimator test
	$(MAKE) -C tb/sweep test
	$(MAKE) -C tb/frame test
	$(MAKE) -C tb/hist test
	$(MAKE) -C tb/merge test
	$(MAKE) -C tb/monitor test
	$(MAKE) -C sim/ecp5/tests test planted
	$(MAKE) -C tb/fourstate test self-check

# each planted fault of tests/mutations/table.tsv must be caught by its check
mutations:
	python3 tools/mutate.py --scratch $(ABS_BUILD)/mutations ci --results $(ABS_BUILD)/mutations/results.tsv

tools-test:
	python3 tests/tools/run_tests.py --build $(ABS_BUILD)/tools/tests

# the shell modules and both images side by side, then packing onto the device cells
synth:
	flow/synth_shell.sh 3 $(BUILD)/synth/shell & shell=$$!; \
	  flow/synth.sh 0 3 $(BUILD)/synth/clinical none & clinical=$$!; \
	  flow/synth.sh 1 3 $(BUILD)/synth/service none; service=$$?; \
	  wait $$clinical; clinical=$$?; wait $$shell; shell=$$?; \
	  test $$shell -eq 0 && test $$clinical -eq 0 && test $$service -eq 0
	for image in clinical service; do \
	  python3 flow/stitch_shell.py $(BUILD)/synth/$$image/core.json $(BUILD)/synth/$$image/pet_top.json \
	    $(BUILD)/synth/shell/module-*.json || exit 1; \
	done

pack: synth
	for image in clinical service; do \
	  python3 tools/io_check.py $(BUILD)/synth/$$image/pet_top.json constraints/pins.lpf constraints/clocks.lpf \
	    --top pet_top || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/$$image/pet_top.json \
	    --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --pack-only --log $(BUILD)/synth/$$image/pack.log \
	    || exit 1; \
	done

# every register takes another clock's signal or an asynchronous level only through a
# synchronizer or a crossing structure; the SRAM read data is captured on the SRAM clock
# under its interface budget. The check reads the stitched image flattened.
sync-check: synth
	status=0; for image in 0 1; do \
	  name=$$([ $$image = 0 ] && echo clinical || echo service); \
	  yosys -q -l $(BUILD)/synth/$$name/scopes.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	    -v flow/ecp5_io_cells.v $$(sed 's|^|$(CURDIR)/|' flow/sources.f | tr '\n' ' ') --top pet_top -G IMAGE=$$image \
	    -G NFOV_MAX=3 --keep-hierarchy; hierarchy -top pet_top; flatten -scopename; select -none; \
	    delete t:\$$scopeinfo %n; write_json $(BUILD)/synth/$$name/scopes.json" || status=1; \
	  yosys -q -p "read_json $(BUILD)/synth/$$name/pet_top.json; hierarchy -top pet_top; flatten; \
	    write_json $(BUILD)/synth/$$name/flat.json" || status=1; \
	  python3 tools/sync_check.py $(BUILD)/synth/$$name/flat.json --scopes $(BUILD)/synth/$$name/scopes.json \
	    --top pet_top --synchronous-pin 'sram_[ab]_data\[[0-9]+\]' || status=1; \
	done; exit $$status

# outside CI

# full place and route on four seeds, the shell bound to the sites of flow/shell_lock.tsv;
# seed 1 is the committed one. PNR_JOBS runs go side by side.
SEEDS := 1 2 3 4
PNR_JOBS := 4
# the 250 MHz edge clocks reach only the I/O gearboxes, which nextpnr times against their
# divided clocks, so they never have a line of their own
CLOCKS := --clock core=90 --clock sram=100 --clock eth_tx=125 --clock eth_rx=125 \
          --clock link_left=125 --clock link_right=125

define place_and_route
	mkdir -p $(BUILD)/pnr
	printf '%s\n' $(SEEDS) | xargs -P $(PNR_JOBS) -I SEED \
	  sh -c 'flow/pnr.sh $(BUILD)/synth/$(1) SEED $(BUILD)/pnr/$(1)-sSEED > $(BUILD)/pnr/$(1)-sSEED.out 2>&1' || true
	status=0; for seed in $(SEEDS); do \
	  python3 tools/timing_summary.py --report $(BUILD)/pnr/$(1)-s$$seed/report.json \
	    --log $(BUILD)/pnr/$(1)-s$$seed/pnr.log --routed $(BUILD)/pnr/$(1)-s$$seed/routed.json $(CLOCKS) \
	    --title "$(2) image, seed $$seed" --output $(BUILD)/pnr/$(1)-s$$seed/summary.md || status=1; \
	  python3 tools/placement_png.py $(BUILD)/pnr/$(1)-s$$seed/routed.json \
	    $(BUILD)/pnr/$(1)-s$$seed/placement.png --units flow/placement_units.txt \
	    --title "$(1) image, seed $$seed" || status=1; \
	done; exit $$status
endef

pnr: synth lock-check
	$(call place_and_route,clinical,Clinical)

pnr-service: synth lock-check
	$(call place_and_route,service,Service)

# both netlists against the committed shell lock, packed but not placed
lock-check: synth
	for image in clinical service; do \
	  $(NEXTPNR) --json $(BUILD)/synth/$$image/pet_top.json --run flow/lock_check.py \
	    > $(BUILD)/synth/$$image/lock_check.out 2>&1 || { grep -A 3 Error $(BUILD)/synth/$$image/lock_check.out; exit 1; }; \
	  grep '^shell lock ' $(BUILD)/synth/$$image/lock_check.out || exit 1; \
	done

# a new shell lock: the clinical image's shell alone placed into its regions on LOCK_SEED, its
# sites kept for the shell cells of the full image, then both images checked against them
LOCK_SEED := 1
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/pins.lpf --lpf constraints/clocks.lpf
shell-lock: synth
	mkdir -p $(BUILD)/synth/shell_only $(BUILD)/pnr
	python3 flow/shell_only.py $(BUILD)/synth/clinical/pet_top.json $(BUILD)/synth/shell_only/pet_top.json
	flow/pnr.sh $(BUILD)/synth/shell_only $(LOCK_SEED) $(BUILD)/pnr/shell regions > $(BUILD)/pnr/shell.out 2>&1
	PET_SHELL_KEYS=$(BUILD)/synth/clinical/shell_keys.txt $(NEXTPNR) --json $(BUILD)/synth/clinical/pet_top.json \
	  --run flow/shell_keys.py --log $(BUILD)/synth/clinical/shell_keys.log > /dev/null
	python3 flow/make_lock.py $(BUILD)/pnr/shell/placed.json $(BUILD)/synth/clinical/shell_keys.txt \
	  flow/shell_lock.tsv --source "the shell of the clinical image of commit $$(git describe --always --dirty), \
	  placed alone into the regions of flow/shell.py on seed $(LOCK_SEED)"
	$(MAKE) lock-check

top-test: top-test-clinical top-test-service

top-test-clinical:
	$(MAKE) -C tb/top ci

top-test-service:
	$(MAKE) -C tb/top IMAGE=1 service-ci

model:
	$(MAKE) -C formal/murphi BUILD=$(ABS_BUILD)/murphi

# the clinical image at the required rates for a whole frame, about 20 minutes on three cores
rates:
	$(MAKE) -C tb/top rates

stats-long:
	$(MAKE) -C tests/stats long

clean:
	rm -rf $(BUILD)/*
