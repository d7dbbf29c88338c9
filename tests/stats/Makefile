ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/stats
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
REFMODEL := $(ROOT)/refmodel
LIBRARY := $(BUILD)/refmodel/librefmodel.a
JOBS ?= 15

all: $(BUILD)/stats_check

$(LIBRARY): $(wildcard $(REFMODEL)/*.cpp $(REFMODEL)/*.h)
	$(MAKE) -C $(REFMODEL) BUILD=$(BUILD)/refmodel $(LIBRARY)

$(BUILD)/stats_check: stats_check.cpp report.h $(LIBRARY)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(REFMODEL) -o $@ stats_check.cpp $(LIBRARY)

short: $(BUILD)/stats_check
	./run_stats.sh short $(JOBS)

long: $(BUILD)/stats_check
	./run_stats.sh long $(JOBS)

# each check must fail on its planted fault
planted: $(BUILD)/stats_check
	./run_stats.sh planted $(JOBS)

# case c over 42 seeds of 1 s, for the bias of both estimator rules
seeds: $(BUILD)/stats_check
	./run_stats.sh seeds stats_randoms_c_tau4 42 $(JOBS)

.PHONY: all short long planted seeds
