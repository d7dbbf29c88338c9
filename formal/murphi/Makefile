# each model must report no error within five minutes; a time-out or a missing tool fails
RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../../build/murphi
TIMEOUT ?= 300
THREADS ?= 4
MODELS := $(basename $(wildcard *.m))

# the merge model runs once per scope (SCOPE in merge.m)
SCOPES := merge_restart merge_output merge_cut

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS) $(SCOPES)))

$(BUILD)/merge_restart.m: merge.m
	@mkdir -p $(BUILD)
	sed 's/^  SCOPE: 1;/  SCOPE: 2;/' $< > $@

$(BUILD)/merge_output.m: merge.m
	@mkdir -p $(BUILD)
	sed 's/^  SCOPE: 1;/  SCOPE: 3;/' $< > $@

$(BUILD)/merge_cut.m: merge.m
	@mkdir -p $(BUILD)
	sed 's/^  SCOPE: 1;/  SCOPE: 4;/' $< > $@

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
# needs two items in flight to join twice, so fault 1 runs in the rejoin scope, and the
# cut of a rejoining lane for lag happens only in the cut scope, where fault 10 runs.
# A safety fault runs on one thread, so that the first error found is the one on the
# shortest trace; fault 0 needs the whole state space and runs on THREADS.
PROPOSED := -e 's/SEED_CHECKED: false/SEED_CHECKED: true/' -e 's/BOOKS_RESET: false/BOOKS_RESET: true/' \
            -e 's/RESET_FLUSH_FRONT: false/RESET_FLUSH_FRONT: true/'
FAULTS := 1:1:one.join.marker.per.lane \
          2:2:output.goes.back \
          3:2:exactly.once \
          4:2:item.of.a.lost.rejoin.emitted \
          5:2:root.stalls \
          6:2:would.not.leave.behind.the.output \
          7:2:one.join.marker.per.lane \
          8:2:complete.reaches.a.lane.in.a.later.rejoin \
          9:2:rejoining.lane.passed.by.a.newer.item \
          10:4:one.join.marker.per.lane \
          11:2:root.follows.the.rejoin \
          0:2:every.lane.can.be.live.again
PLANTED_TIMEOUT ?= 900

planted:
	@mkdir -p $(BUILD)/planted; status=0; \
	for entry in $(FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; scope=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(BUILD)/planted/merge_fault$$fault; \
	  sed $(PROPOSED) -e "s/^  SCOPE: 1;/  SCOPE: $$scope;/" -e "s/^  FAULT: 0;/  FAULT: $$fault;/" merge.m > $$name.m; \
	  threads=1; if [ $$fault = 0 ]; then sed -i 's/BOOKS_RESET: true/BOOKS_RESET: false/' $$name.m; threads=$(THREADS); fi; \
	  $(RUMUR) --threads $$threads --output $$name.c $$name.m > /dev/null && \
	  $(CC) -std=c11 -O2 -mcx16 -o $$name.exe $$name.c -lpthread || { echo "fault $$fault: does not build"; status=1; continue; }; \
	  timeout $(PLANTED_TIMEOUT) $$name.exe > $$name.log 2>&1; \
	  if grep -q "No error found" $$name.log; then echo "fault $$fault: NOT caught"; status=1; \
	  elif grep -E -A2 "error trace for|liveness property" $$name.log | grep -q -E "$$expect"; then \
	    echo "fault $$fault: caught by $$(echo $$expect | tr . ' ')"; \
	  else echo "fault $$fault: no verdict on $$(echo $$expect | tr . ' ')"; tail -n 3 $$name.log; status=1; fi; \
	done; exit $$status

# The histogram model with one planted fault each (FAULT in histogram.m); every run
# must stop on the property named with its fault. A safety fault runs on one thread,
# so that the first error found is the one on the shortest trace; a liveness fault
# needs the whole state space and runs on THREADS.
HISTOGRAM_FAULTS := 1:1:read.returns.a.stale.count \
                    2:1:write-back.chosen.ahead.differs \
                    3:1:readout.sees.an.incomplete.count \
                    4:1:swap.into.a.half.that.is.not.clear \
                    5:1:read.returns.a.stale.count \
                    6:1:write.right.after.a.read \
                    7:1:read.right.after.a.write \
                    8:$(THREADS):a.read.half.is.cleared.for.the.next.swap \
                    9:1:every.bank.gets.the.fence \
                    10:1:every.bank.gets.the.clear \
                    11:1:every.increment.lands.exactly.once \
                    12:1:one.owner.per.bin \
                    13:1:fence.refused \
                    14:1:read.data.returns.out.of.order \
                    15:$(THREADS):tables.drain \
                    16:1:clear.before.acknowledge \
                    17:1:readout.read.of.a.half.that.is.not.ready \
                    18:1:the.current.half.is.never.fenced \
                    19:1:read.returns.a.stale.count \
                    20:1:return.entry.chosen.ahead.differs \
                    21:1:increment.waits.for.a.table.entry \
                    22:1:read.data.outside.the.read.slot \
                    23:1:two.accesses.in.one.slot

planted-histogram:
	@mkdir -p $(BUILD)/planted; status=0; \
	for entry in $(HISTOGRAM_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; threads=$${rest%%:*}; expect=$${rest#*:}; \
	  name=$(BUILD)/planted/histogram_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" histogram.m > $$name.m; \
	  $(RUMUR) --threads $$threads --output $$name.c $$name.m > /dev/null && \
	  $(CC) -std=c11 -O2 -mcx16 -o $$name.exe $$name.c -lpthread || { echo "fault $$fault: does not build"; status=1; continue; }; \
	  timeout $(TIMEOUT) $$name.exe > $$name.log 2>&1; \
	  if grep -q "No error found" $$name.log; then echo "fault $$fault: NOT caught"; status=1; \
	  elif grep -E -A2 "error trace for|liveness property" $$name.log | grep -q -E "$$expect"; then \
	    echo "fault $$fault: caught by $$(echo $$expect | tr . ' ')"; \
	  else echo "fault $$fault: no verdict on $$(echo $$expect | tr . ' ')"; tail -n 3 $$name.log; status=1; fi; \
	done; exit $$status

.PHONY: planted-histogram

clean:
	rm -rf $(BUILD)

.PHONY: all clean planted
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.exe $(BUILD)/%.m
