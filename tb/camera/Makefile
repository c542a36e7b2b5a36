# Verilator testbench of cam_capture with a camera, a scheduler and an arbiter of the bench's own
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/camera
BUILD ?= $(ROOT)/build/tb_camera
RTL_DIR ?= $(ROOT)/rtl
OBJ ?= $(BUILD)/obj
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

RTL_FILES = $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/cam_capture.sv $(RTL_DIR)/async_fifo.sv $(RTL_DIR)/sync_level.sv $(RTL_DIR)/sync_echo.sv \
	$(RTL_DIR)/sync_reset_handshake.sv $(RTL_DIR)/reset_sync.sv $(RTL_DIR)/word_queue.sv $(RTL_DIR)/late_select.sv
BENCH_FILES = $(BENCH)/bench.cpp

VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --no-timing -O3 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	--top-module cam_capture --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(BENCH)"

.PHONY: test selfcheck build clean

test: build
	$(OBJ)/Vcam_capture --seed=$(SEED) $(BENCH_ARGS)

selfcheck:
	bash $(BENCH)/selfcheck.sh

build: $(OBJ)/Vcam_capture

$(OBJ)/Vcam_capture: $(RTL_FILES) $(BENCH_FILES)
	@for file in $(RTL_FILES) $(BENCH_FILES); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH_FILES)

clean:
	rm -rf $(BUILD)
