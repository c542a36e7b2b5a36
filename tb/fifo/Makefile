# Dual-clock FIFO testbench: six clock ratios, and the planted faults
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BENCH := $(ROOT)/tb/fifo
BUILD ?= $(ROOT)/build/tb_fifo
SEED  ?= 1

.PHONY: test selfcheck clean

test:
	bash $(BENCH)/run.sh $(ROOT)/rtl $(BUILD)/obj $(SEED)

selfcheck:
	bash $(BENCH)/selfcheck.sh $(ROOT)/rtl $(BUILD)/mutants $(SEED)

clean:
	rm -rf $(BUILD)
