BUILD ?= ../build/refmodel
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic -Wshadow -Wconversion -Wno-sign-conversion
LIBRARY_SOURCES := formats.cpp model.cpp generator.cpp config.cpp streams.cpp
LIBRARY_OBJECTS := $(addprefix $(BUILD)/,$(LIBRARY_SOURCES:.cpp=.o))
PROGRAMS := $(BUILD)/pet_gen $(BUILD)/pet_model $(BUILD)/unit_tests $(BUILD)/throughput $(BUILD)/cross_check

all: $(PROGRAMS)

$(BUILD)/%.o: %.cpp $(wildcard *.h)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD)/tests/%.o: tests/%.cpp $(wildcard *.h)
	@mkdir -p $(BUILD)/tests
	$(CXX) $(CXXFLAGS) -I. -c -o $@ $<

$(BUILD)/librefmodel.a: $(LIBRARY_OBJECTS)
	ar rcs $@ $^

$(BUILD)/pet_gen: $(BUILD)/pet_gen.o $(BUILD)/librefmodel.a
	$(CXX) -o $@ $^

$(BUILD)/pet_model: $(BUILD)/pet_model.o $(BUILD)/librefmodel.a
	$(CXX) -o $@ $^

$(BUILD)/unit_tests: $(BUILD)/tests/unit_tests.o $(BUILD)/librefmodel.a
	$(CXX) -o $@ $^

$(BUILD)/throughput: $(BUILD)/tests/throughput.o $(BUILD)/librefmodel.a
	$(CXX) -o $@ $^

$(BUILD)/cross_check: $(BUILD)/tests/cross_check.o $(BUILD)/librefmodel.a
	$(CXX) -o $@ $^

test: $(BUILD)/unit_tests
	$(BUILD)/unit_tests

# passes only when every unit test fails on its planted input
test-planted: $(BUILD)/unit_tests
	@$(BUILD)/unit_tests --planted > $(BUILD)/planted.log; status=$$?; cat $(BUILD)/planted.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^0 passed, [1-9][0-9]* failed$$' $(BUILD)/planted.log; then \
	    echo "a planted fault was not caught"; exit 1; fi

# peak finder and solver against the sweep testbench's integer reference; the planted run
# changes two expected words and must fail
cross: $(BUILD)/cross_check
	python3 tests/cross_check.py $(BUILD)/cross_check 2000
	@if python3 tests/cross_check.py $(BUILD)/cross_check 200 --planted > $(BUILD)/cross_planted.log; then \
	  cat $(BUILD)/cross_planted.log; echo "the planted difference was not caught"; exit 1; fi

# every case in tests/cases that the statistical and model tests do not own
CASES := $(filter-out ../tests/cases/stats_% ../tests/cases/model_%,$(wildcard ../tests/cases/*.cfg))
cases: $(BUILD)/pet_gen $(BUILD)/pet_model
	./run_cases.sh $(BUILD) $(CASES)

clean:
	rm -rf $(BUILD)

.PHONY: all test test-planted cross cases clean
