# Verilator testbench of the memory side against the reference model
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/memory
MODELS := $(ROOT)/tb/models
BUILD ?= $(ROOT)/build/tb_memory
RTL_DIR ?= $(ROOT)/rtl
MODEL_DIR ?= $(ROOT)/refmodel
OBJ ?= $(BUILD)/obj
LIBRARY := $(BUILD)/refmodel/libmrmodel.a
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

# units the bench top instantiates; the modules below them are found by name
UNITS = mr_pkg mem_arbiter frame_dma marker_writer sdram_ctrl engine_slot recon_engine reset_sync
UNIT_FILES = $(UNITS:%=$(RTL_DIR)/%.sv)
BENCH_FILES = $(BENCH)/tb_memory_top.sv $(BENCH)/engines.vlt $(BENCH)/bench.cpp $(BENCH)/bench.h \
	$(BENCH)/tests.cpp $(MODELS)/sdram_model.cpp $(MODELS)/sdram_model.h

# sdram_ctrl drives either one DQ output enable or a release per pin
DQ_RELEASE = $(shell grep -qs 'sdram_dq_oe_n' $(RTL_DIR)/sdram_ctrl.sv && echo +define+SDRAM_DQ_OE_N)

VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --hierarchical --output-split-cfuncs 800 --output-split 8000 \
	--no-timing -O3 \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style $(DQ_RELEASE) \
	--top-module tb_memory_top -y $(RTL_DIR) --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(MODELS) -I$(MODEL_DIR) -I$(BENCH)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: test selfcheck build clean

test: build
	$(OBJ)/Vtb_memory_top --seed=$(SEED) $(BENCH_ARGS)

selfcheck:
	bash $(BENCH)/selfcheck.sh

build: $(OBJ)/Vtb_memory_top

$(LIBRARY): $(wildcard $(MODEL_DIR)/*.c $(MODEL_DIR)/*.h)
	@test -f $(MODEL_DIR)/Makefile || { echo "missing $(MODEL_DIR)/Makefile, the bench cannot run"; exit 1; }
	$(MAKE) -C $(MODEL_DIR) BUILD_DIR=$(BUILD)/refmodel $(LIBRARY)

$(OBJ)/Vtb_memory_top: $(wildcard $(RTL_DIR)/*.sv) $(BENCH_FILES) $(LIBRARY)
	@for file in $(UNIT_FILES) $(BENCH_FILES) $(MODEL_DIR)/mr_model.h; do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	verilator $(VERILATOR_FLAGS) $(BENCH)/engines.vlt $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/recon_engine.sv \
	  $(BENCH)/tb_memory_top.sv \
	  $(BENCH)/bench.cpp $(BENCH)/tests.cpp $(MODELS)/sdram_model.cpp $(LIBRARY)

clean:
	rm -rf $(BUILD)
