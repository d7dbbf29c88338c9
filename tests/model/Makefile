ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/stats
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
REFMODEL ?= $(ROOT)/refmodel
LIBRARY := $(BUILD)/refmodel/librefmodel.a

all: $(BUILD)/model_tests

$(LIBRARY): $(wildcard $(REFMODEL)/*.cpp $(REFMODEL)/*.h)
	$(MAKE) -C $(REFMODEL) BUILD=$(BUILD)/refmodel $(LIBRARY)

$(BUILD)/model_tests: model_tests.cpp $(LIBRARY)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(REFMODEL) -o $@ model_tests.cpp $(LIBRARY)

test: $(BUILD)/model_tests
	$(BUILD)/model_tests

# each planted model fault must make the tests fail
planted:
	./run_planted.sh

.PHONY: all test planted
