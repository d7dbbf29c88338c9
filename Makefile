# build outputs go to build/, which may be a link to a cache folder
BUILD := build
ABS_BUILD = $(abspath $(BUILD))
export TMPDIR ?= /tmp

.PHONY: test pins refmodel-test model-test stats-short unit-tests tools-test \
        synth pack top-test model stats-long clean

# the CI subset, run by .ci/run
test: pins refmodel-test model-test stats-short unit-tests tools-test pack
	@echo "test: every check passed"

pins:
	mkdir -p $(BUILD)/pins
	python3 tools/pinplan.py --lpf $(BUILD)/pins/pins.lpf --table $(BUILD)/pins/pin_table.rst
	cmp $(BUILD)/pins/pins.lpf constraints/pins.lpf
	cmp $(BUILD)/pins/pin_table.rst doc/pin_table.rst

refmodel-test:
	$(MAKE) -C refmodel test test-planted cases

model-test:
	$(MAKE) -C tests/model test planted

stats-short:
	$(MAKE) -C tests/stats short planted

unit-tests:
	$(MAKE) -C tb/coinc test
	$(MAKE) -C tb/cond test
	$(MAKE) -C tb/listmode test
	$(MAKE) -C tb/eth test
	$(MAKE) -C tb/estimator test
	$(MAKE) -C tb/frame test
	$(MAKE) -C tb/hist test
	$(MAKE) -C tb/merge test

tools-test:
	python3 tests/tools/run_tests.py --build $(ABS_BUILD)/tools/tests

# whole clinical image: synthesis, then packing onto the device cells
synth:
	flow/synth.sh 0 3 $(BUILD)/synth/clinical

pack: synth
	python3 tools/io_check.py $(BUILD)/synth/clinical/pet_top.json constraints/pins.lpf constraints/clocks.lpf --top pet_top
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/synth/clinical/pet_top.json \
	  --lpf constraints/pins.lpf --lpf constraints/clocks.lpf --pack-only --log $(BUILD)/synth/clinical/pack.log

# outside CI
top-test:
	$(MAKE) -C tb/top ci

model:
	$(MAKE) -C formal/murphi BUILD=$(ABS_BUILD)/murphi

stats-long:
	$(MAKE) -C tests/stats long

clean:
	rm -rf $(BUILD)/*
