# Verilator testbench of recon_engine against the reference model
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/engine
BUILD := $(ROOT)/build/tb_engine

RTL_DIR ?= $(ROOT)/rtl
RTL_FILES ?= $(RTL_DIR)/mr_pkg.sv $(RTL_DIR)/recon_engine.sv
MODEL_DIR ?= $(ROOT)/refmodel
MODEL_BUILD ?= $(BUILD)/refmodel
MODEL_LIB := $(MODEL_BUILD)/libmrmodel.a
OBJ ?= $(BUILD)/obj
EXTRA_SOURCES ?=
MUTANTS ?= $(BENCH)/mutants.txt

SEED ?= 1
SOAK_VISITS ?= 2000
BENCH_ARGS ?=

VERILATOR_FLAGS := --cc --exe --build -j 2 --no-timing -O3 --assert \
	--x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style \
	--top-module recon_engine -y $(RTL_DIR) --Mdir $(OBJ) \
	-CFLAGS "-std=c++17 -I$(MODEL_DIR) -I$(BENCH)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: test soak selfcheck build model clean

test: build
	$(OBJ)/Vrecon_engine --seed=$(SEED) $(BENCH_ARGS)

soak: build
	$(OBJ)/Vrecon_engine --seed=$(SEED) --soak=$(SOAK_VISITS) $(BENCH_ARGS)

selfcheck: build
	OBJ=$(OBJ) RTL_DIR=$(RTL_DIR) MODEL_DIR=$(MODEL_DIR) MODEL_BUILD=$(MODEL_BUILD) \
	  EXTRA_SOURCES="$(EXTRA_SOURCES)" MUTANTS=$(MUTANTS) bash $(BENCH)/selfcheck.sh

build: model
	@for file in $(RTL_FILES) $(MODEL_DIR)/mr_model.h $(MODEL_LIB); do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH)/tb_engine.cpp $(BENCH)/regions.cpp \
	  $(EXTRA_SOURCES) $(MODEL_LIB)

model:
	@test -f $(MODEL_DIR)/Makefile || { echo "missing $(MODEL_DIR)/Makefile, the bench cannot run"; exit 1; }
	$(MAKE) -C $(MODEL_DIR) BUILD_DIR=$(MODEL_BUILD)

clean:
	rm -rf $(BUILD)
