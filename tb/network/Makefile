# Verilator testbench of the network side: eth_mac, udp_core, reg_bus and mdio_master
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/network
MODELS ?= $(ROOT)/tb/models
BUILD ?= $(ROOT)/build/tb_network

RTL_DIR ?= $(ROOT)/rtl
PRIMITIVES ?= $(ROOT)/tb/primitives
RTL_FILES ?= $(addprefix $(RTL_DIR)/,eth_mac.sv eth_rx.sv eth_tx.sv mdio_master.sv reg_bus.sv udp_core.sv \
	udp_receive.sv udp_execute.sv udp_transmit.sv udp_buffer.sv async_fifo.sv sync_reset_handshake.sv \
	sync_level.sv reset_sync.sv)
PRIMITIVE_FILES := $(PRIMITIVES)/IDDRX1F.v $(PRIMITIVES)/ODDRX1F.v
OBJ ?= $(BUILD)/obj
VERILATOR_PARAMETERS ?=

SEED ?= 1
BENCH_ARGS ?=

VERILATOR_FLAGS := --cc --exe --build -j 2 --no-timing -O2 \
	--x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style $(VERILATOR_PARAMETERS) \
	--top-module tb_network_top --Mdir $(OBJ) \
	-CFLAGS "-O2 -std=c++17 -I$(MODELS)"

.PHONY: test selfcheck build clean

test:
	bash $(BENCH)/run_tests.sh "$(MAKE)" "$(BUILD)" "--seed=$(SEED) $(BENCH_ARGS)"

selfcheck:
	bash $(BENCH)/selfcheck.sh

build:
	@for file in $(RTL_FILES) $(PRIMITIVE_FILES) $(MODELS)/phy_host_model.cpp $(MODELS)/phy_host_model.h; do \
	  test -f $$file || { echo "missing $$file, the bench cannot run"; exit 1; }; done
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) $(RTL_FILES) $(PRIMITIVE_FILES) $(BENCH)/tb_network_top.sv \
	  $(BENCH)/tb_network.cpp $(MODELS)/phy_host_model.cpp

clean:
	rm -rf $(BUILD)
