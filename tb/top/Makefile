# Top-level testbench: mr_top with the primitive models, two SDRAM parts, camera, PHY with host, and flash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/top
# SOURCE can name an exported tree (git archive) to test committed RTL and models
SOURCE ?= $(ROOT)
MODELS := $(SOURCE)/tb/models
PRIMITIVES := $(SOURCE)/tb/primitives
BUILD ?= $(ROOT)/build/tb_top
OBJ ?= $(BUILD)/obj
RTL_DIR ?= $(SOURCE)/rtl
CASES ?= $(SOURCE)/tests/cases
FULL_CASES ?= $(BUILD)/cases-full
PYTHON ?= python3
THREADS ?= 1
X_INITIAL ?= unique
JOBS ?= 2
SEED ?= 1
BENCH_ARGS ?=

RTL_FILES = $(RTL_DIR)/mr_pkg.sv $(filter-out $(RTL_DIR)/mr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
PRIMITIVE_FILES = $(sort $(wildcard $(PRIMITIVES)/*.v))
MODEL_SOURCES = $(MODELS)/sdram_model.cpp $(MODELS)/camera_model.cpp $(MODELS)/phy_host_model.cpp \
	$(MODELS)/flash_model.cpp
BENCH_SOURCES = $(BENCH)/bench.cpp $(BENCH)/reference.cpp $(BENCH)/tests.cpp
LIBRARY = $(BUILD)/refmodel/libmrmodel.a

# --timing because the PLL model makes its clocks with delays; the inout
# pins come out as separate input, output and enable ports.
# --x-initial-edge lets a flop whose asynchronous set or reset starts high
# take it at time zero, as the device's level-sensitive set does, where
# Verilator would otherwise wait for an edge that a stopped clock never gives.
VERILATOR_FLAGS = --cc --exe --build -j $(JOBS) --timing -O2 --timescale 1ps/1ps --pins-inout-enables \
	--x-assign unique --x-initial $(X_INITIAL) --x-initial-edge -Wno-fatal -Wno-lint -Wno-style \
	$(if $(filter 1,$(THREADS)),,--threads $(THREADS)) \
	--top-module tb_top --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(MODELS) -I$(SOURCE)/refmodel -I$(BUILD)" \
	-LDFLAGS "$(LIBRARY) -lm"

.PHONY: test full selfcheck build list clean

test:
	bash $(BENCH)/run.sh "$(MAKE)" "$(BUILD)" "--suite=ci --seed=$(SEED) --cases=$(CASES) $(BENCH_ARGS)" 900

full:
	@test -f $(FULL_CASES)/cases.tsv || $(PYTHON) $(SOURCE)/tests/cases/generate.py --full $(FULL_CASES)
	rm -f $(BUILD)/full-report.txt
	bash $(BENCH)/run.sh "$(MAKE)" "$(BUILD)" "--suite=full --seed=$(SEED) --cases=$(CASES) --full-cases=$(FULL_CASES) \
	  --report=$(BUILD)/full-report.txt $(BENCH_ARGS)" 36000

selfcheck:
	$(PYTHON) $(BENCH)/selfcheck.py --make "$(MAKE)" --build $(BUILD) --source $(SOURCE)

list: build
	$(OBJ)/Vtb_top --list

build: $(OBJ)/Vtb_top

$(LIBRARY): $(wildcard $(SOURCE)/refmodel/*.c $(SOURCE)/refmodel/*.h)
	$(MAKE) -C $(SOURCE)/refmodel BUILD_DIR=$(BUILD)/refmodel $(LIBRARY)

$(BUILD)/wired_units.inc: $(RTL_FILES) $(BENCH)/units.py
	mkdir -p $(BUILD)
	$(PYTHON) $(BENCH)/units.py $(RTL_DIR) $@

$(OBJ)/Vtb_top: $(RTL_FILES) $(PRIMITIVE_FILES) $(BENCH)/tb_top.sv $(BENCH_SOURCES) $(BENCH)/bench.h \
		$(MODEL_SOURCES) $(wildcard $(MODELS)/*.h) $(LIBRARY) $(BUILD)/wired_units.inc
	@for file in $(MODEL_SOURCES) $(RTL_DIR)/mr_top.sv $(RTL_DIR)/mr_core.sv; do \
	  test -f $$file || { echo "missing $$file, the bench cannot build"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(PRIMITIVE_FILES) $(BENCH)/tb_top.sv $(BENCH_SOURCES) $(MODEL_SOURCES)

clean:
	rm -rf $(BUILD)
