# each model must report no error within five minutes; a time-out or a missing tool fails
RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../../build/murphi
TIMEOUT ?= 300
MODELS := $(basename $(wildcard *.m))

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.exe
	timeout $(TIMEOUT) $< > $@.tmp 2>&1; status=$$?; tail -n 12 $@.tmp; \
	  if [ $$status -ne 0 ]; then echo "$*: exit $$status (124 is a time-out)"; exit 1; fi; \
	  grep -q "No error found" $@.tmp || { echo "$*: no clean verdict"; exit 1; }
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.exe
