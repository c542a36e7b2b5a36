# Verilator testbench of sdram_ctrl against the SDRAM part model
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/sdram
MODELS := $(ROOT)/tb/models
BUILD ?= $(ROOT)/build/tb_sdram

RTL_DIR ?= $(ROOT)/rtl
RTL_FILES ?= $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/sdram_ctrl.sv
OBJ ?= $(BUILD)/obj
VERILATOR_PARAMETERS ?=

SEED ?= 1
BENCH_ARGS ?=

CXXFLAGS := -O2 -std=c++17 -Wall -Wextra

VERILATOR_FLAGS := --cc --exe --build -j 2 --no-timing -O3 \
	--x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style $(VERILATOR_PARAMETERS) \
	--top-module tb_sdram_top -y $(RTL_DIR) --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(MODELS)"

.PHONY: test selfcheck build model-test clean

test:
	bash $(BENCH)/run_tests.sh "$(MAKE)" "$(BUILD)" "--seed=$(SEED) $(BENCH_ARGS)"

selfcheck:
	bash $(BENCH)/selfcheck.sh

model-test: $(BUILD)/model_test

$(BUILD)/model_test: $(BENCH)/model_test.cpp $(MODELS)/sdram_model.cpp $(MODELS)/sdram_model.h
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(MODELS) $(BENCH)/model_test.cpp $(MODELS)/sdram_model.cpp -o $@

build:
	@for file in $(RTL_FILES); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH)/tb_sdram_top.sv \
	  $(BENCH)/tb_sdram.cpp $(MODELS)/sdram_model.cpp

clean:
	rm -rf $(BUILD)
