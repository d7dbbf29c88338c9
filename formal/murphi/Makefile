# each model must report no error within five minutes; a time-out or a missing tool fails
RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../../build/murphi
TIMEOUT ?= 300
THREADS ?= 4
MODELS := $(basename $(wildcard *.m))

# the merge model runs once per scope (SCOPE in merge.m)
SCOPES := merge_restart merge_output

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS) $(SCOPES)))

$(BUILD)/merge_restart.m: merge.m
	@mkdir -p $(BUILD)
	sed 's/^  SCOPE: 1;/  SCOPE: 2;/' $< > $@

$(BUILD)/merge_output.m: merge.m
	@mkdir -p $(BUILD)
	sed 's/^  SCOPE: 1;/  SCOPE: 3;/' $< > $@

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.exe
	timeout $(TIMEOUT) $< > $@.tmp 2>&1; status=$$?; tail -n 12 $@.tmp; \
	  if [ $$status -ne 0 ]; then echo "$*: exit $$status (124 is a time-out)"; exit 1; fi; \
	  grep -q "No error found" $@.tmp || { echo "$*: no clean verdict"; exit 1; }
	mv $@.tmp $@

# The merge model with one planted fault each (fault:scope:property), on top of the three
# changes that remove the counterexamples of the RTL (PROPOSED), so that those do not
# mask the fault; every run must stop on the property named with its fault. Fault 0
# leaves the books as the RTL has them, which only the liveness property catches. A lane
# needs two items in flight to join twice, so fault 1 runs in the rejoin scope.
PROPOSED := -e 's/SEED_CHECKED: false/SEED_CHECKED: true/' -e 's/BOOKS_RESET: false/BOOKS_RESET: true/' \
            -e 's/RESET_FLUSH_FRONT: false/RESET_FLUSH_FRONT: true/'
FAULTS := 1:1:one.join.marker.per.lane \
          2:2:output.goes.back \
          3:2:exactly.once \
          4:2:item.of.a.lost.rejoin.emitted \
          5:2:root.stalls \
          6:2:would.not.leave.behind.the.output \
          7:2:root.follows.the.rejoin \
          8:2:complete.reaches.a.lane.in.a.later.rejoin \
          9:2:rejoining.lane.passed.by.a.newer.item \
          0:2:every.lane.can.be.live.again
PLANTED_TIMEOUT ?= 900

planted:
	@mkdir -p $(BUILD)/planted; status=0; \
	for entry in $(FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; scope=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(BUILD)/planted/merge_fault$$fault; \
	  sed $(PROPOSED) -e "s/^  SCOPE: 1;/  SCOPE: $$scope;/" -e "s/^  FAULT: 0;/  FAULT: $$fault;/" merge.m > $$name.m; \
	  if [ $$fault = 0 ]; then sed -i 's/BOOKS_RESET: true/BOOKS_RESET: false/' $$name.m; fi; \
	  $(RUMUR) --threads $(THREADS) --output $$name.c $$name.m > /dev/null && \
	  $(CC) -std=c11 -O2 -mcx16 -o $$name.exe $$name.c -lpthread || { echo "fault $$fault: does not build"; status=1; continue; }; \
	  timeout $(PLANTED_TIMEOUT) $$name.exe > $$name.log 2>&1; \
	  if grep -q "No error found" $$name.log; then echo "fault $$fault: NOT caught"; status=1; \
	  elif grep -E -A2 "error trace for|liveness property" $$name.log | grep -q -E "$$expect"; then \
	    echo "fault $$fault: caught by $$(echo $$expect | tr . ' ')"; \
	  else echo "fault $$fault: no verdict on $$(echo $$expect | tr . ' ')"; tail -n 3 $$name.log; status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

.PHONY: all clean planted
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.exe $(BUILD)/%.m
