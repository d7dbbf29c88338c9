# build outputs go to build/, which may be a link to a cache folder
BUILD := build
ABS_BUILD = $(abspath $(BUILD))
export TMPDIR ?= /tmp

.PHONY: test pins refmodel-test model-test stats-short unit-tests tools-test \
        model stats-long clean

# the CI subset, run by .ci/run
test: pins refmodel-test model-test stats-short unit-tests tools-test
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

tools-test:
	python3 tests/tools/run_tests.py --build $(ABS_BUILD)/tools/tests

# outside CI
model:
	$(MAKE) -C formal/murphi BUILD=$(ABS_BUILD)/murphi

stats-long:
	$(MAKE) -C tests/stats long

clean:
	rm -rf $(BUILD)/*
