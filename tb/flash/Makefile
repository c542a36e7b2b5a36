# Verilator testbench of flash_ctrl against the bench's own SPI NOR part
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/flash
BUILD ?= $(ROOT)/build/tb_flash
RTL_DIR ?= $(ROOT)/rtl
OBJ ?= $(BUILD)/obj
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

# A short poll limit lets the bench reach the status 2 answer in 1024 polls.
POLL_LIMIT ?= 1024

BENCH_FILES = $(BENCH)/bench.cpp $(BENCH)/flash_part.cpp $(BENCH)/flash_part.h

VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --no-timing -O3 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	-GPOLL_LIMIT=$(POLL_LIMIT) --top-module flash_ctrl --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(BENCH)"

.PHONY: test selfcheck build clean

test: build
	$(OBJ)/Vflash_ctrl --seed=$(SEED) $(BENCH_ARGS)

selfcheck:
	bash $(BENCH)/selfcheck.sh

build: $(OBJ)/Vflash_ctrl

$(OBJ)/Vflash_ctrl: $(RTL_DIR)/flash_ctrl.sv $(BENCH_FILES)
	@for file in $(RTL_DIR)/flash_ctrl.sv $(BENCH_FILES); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_DIR)/flash_ctrl.sv $(BENCH)/bench.cpp $(BENCH)/flash_part.cpp

clean:
	rm -rf $(BUILD)
