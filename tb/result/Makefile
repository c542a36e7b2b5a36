# Verilator testbench of result_fmt with a model of the arbiter's result ports and the link
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/result
BUILD ?= $(ROOT)/build/tb_result
RTL_DIR ?= $(ROOT)/rtl
OBJ ?= $(BUILD)/obj
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

RTL_FILES = $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/result_fmt.sv
BENCH_FILES = $(BENCH)/bench.cpp

VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --no-timing -O3 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	--top-module result_fmt --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(BENCH)"

.PHONY: test selfcheck build clean

test: build
	$(OBJ)/Vresult_fmt --seed=$(SEED) $(BENCH_ARGS)

selfcheck:
	bash $(BENCH)/selfcheck.sh

build: $(OBJ)/Vresult_fmt

$(OBJ)/Vresult_fmt: $(RTL_FILES) $(BENCH_FILES)
	@for file in $(RTL_FILES) $(BENCH_FILES); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH_FILES)

clean:
	rm -rf $(BUILD)
