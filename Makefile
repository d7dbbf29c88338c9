# build outputs go to build/, which may be a link to a cache folder
BUILD := build
export TMPDIR ?= /tmp

.PHONY: test lint pins refmodel model stats stats-long clean

test: pins
	@echo "test: all checks passed"

pins:
	python3 tools/pinplan.py --lpf $(BUILD)/pins.lpf --table $(BUILD)/pin_table.rst
	cmp $(BUILD)/pins.lpf constraints/pins.lpf
	cmp $(BUILD)/pin_table.rst doc/pin_table.rst

model:
	$(MAKE) -C formal/murphi BUILD=$(abspath $(BUILD))/murphi

clean:
	rm -rf $(BUILD)/*
