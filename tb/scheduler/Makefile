# Verilator testbench of tile_scheduler with camera, marker writer, DMA, engine and formatter roles of the bench's own
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/scheduler
BUILD ?= $(ROOT)/build/tb_scheduler
RTL_DIR ?= $(ROOT)/rtl
OBJ ?= $(BUILD)/obj
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

RTL_FILES = $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/tile_scheduler.sv $(RTL_DIR)/scheduler_ram.sv
BENCH_FILES = $(BENCH)/bench.cpp $(BENCH)/tests.cpp $(BENCH)/bench.h

VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --no-timing -O3 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	--top-module tile_scheduler --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(BENCH)"

.PHONY: test selfcheck build clean

test: build
	$(OBJ)/Vtile_scheduler --seed=$(SEED) $(BENCH_ARGS)

selfcheck:
	bash $(BENCH)/selfcheck.sh

build: $(OBJ)/Vtile_scheduler

$(OBJ)/Vtile_scheduler: $(RTL_FILES) $(BENCH_FILES)
	@for file in $(RTL_FILES) $(BENCH_FILES); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH)/bench.cpp $(BENCH)/tests.cpp

clean:
	rm -rf $(BUILD)
