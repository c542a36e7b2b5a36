# Four-state run of mr_top in Icarus Verilog, on a Yosys conversion of the RTL
CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(CHECKS)/tb/xcheck
PYTHON ?= python3

LOWER ?= process
BUILD ?= $(CHECKS)/build/xcheck/$(LOWER)
RUN_LIMIT ?= 3600

ifneq ($(COMMIT),)
COMMIT_ID := $(shell git -C $(CHECKS) rev-parse --short=7 $(COMMIT))
SOURCE := $(CHECKS)/build/xcheck/source-$(COMMIT_ID)
endif
SOURCE ?= $(CHECKS)

NETLIST := $(BUILD)/mr_top_x.v
SIM_NETLIST := $(BUILD)/mr_top_sim.v
PRIMITIVES = $(sort $(wildcard $(SOURCE)/tb/primitives/*.v))

.PHONY: xcheck xcheck-selfcheck

xcheck: $(BUILD)/xcheck.vvp
	@cd $(BUILD) && start=$$(date +%s) && timeout $(RUN_LIMIT) vvp -n xcheck.vvp > run.log 2>&1; \
	  status=$$?; grep -v "^VCD\|^ *$$" run.log; echo "run $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && grep -q "^2 passed, 0 failed$$" run.log || \
	  { echo "FAIL xcheck: see $(BUILD)/run.log (exit $$status)"; exit 1; }

# Converted with Yosys, because Icarus does not parse the assignment
# patterns and unpacked array parameters of the RTL
$(NETLIST): $(SOURCE)/rtl/mr_top.sv $(wildcard $(SOURCE)/rtl/*.sv) $(PRIMITIVES) $(HERE)/convert.tcl
	mkdir -p $(BUILD)
	SOURCE=$(SOURCE) OUTPUT=$@ LOWER=$(LOWER) yosys -q -l $(BUILD)/convert.log -c $(HERE)/convert.tcl

# The PLL instance carries every parameter of the library's black box; those
# our model does not know are dropped when they hold the library default.
$(SIM_NETLIST): $(NETLIST) $(CHECKS)/tb/gate/prepare.py
	$(PYTHON) $(CHECKS)/tb/gate/prepare.py $(NETLIST) $@ --models $(PRIMITIVES) \
	  --library $(shell yosys-config --datdir)/ecp5/cells_bb.v > $(BUILD)/prepare.log || { cat $(BUILD)/prepare.log; exit 1; }

$(BUILD)/xcheck.vvp: $(HERE)/tb_xcheck.sv $(SIM_NETLIST) $(PRIMITIVES)
	iverilog -g2012 -o $@ -s tb_xcheck $(HERE)/tb_xcheck.sv $(SIM_NETLIST) $(PRIMITIVES) > $(BUILD)/compile.log 2>&1 || \
	  { cat $(BUILD)/compile.log; exit 1; }

# The same run on a copy whose LED register keeps its own unknown value;
# it passes only when the run fails on led[2]
xcheck-selfcheck:
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault/tree/tb
	cp -r $(SOURCE)/rtl $(BUILD)/fault/tree/rtl
	cp -r $(SOURCE)/tb/primitives $(BUILD)/fault/tree/tb/primitives
	$(PYTHON) $(CHECKS)/tb/xcheck/plant.py $(BUILD)/fault/tree/rtl/mr_core.sv \
	  "led <= {|context_busy, capture_enable, link_up};" "led <= {led[2], capture_enable, link_up};"
	! $(MAKE) -f $(HERE)/Makefile --no-print-directory xcheck SOURCE=$(BUILD)/fault/tree BUILD=$(BUILD)/fault LOWER=$(LOWER) \
	  > $(BUILD)/fault/make.log 2>&1 || { cat $(BUILD)/fault/make.log; echo "FAIL xcheck.selfcheck: the planted fault passed"; exit 1; }
	@cat $(BUILD)/fault/make.log
	@grep -q "^FAIL xcheck.led\[2\]" $(BUILD)/fault/make.log || { echo "FAIL xcheck.selfcheck: failed, but not on led[2]"; exit 1; }
	@echo "PASS xcheck.selfcheck: the planted fault was caught"

$(CHECKS)/build/xcheck/source-%/rtl/mr_top.sv:
	rm -rf $(CHECKS)/build/xcheck/source-$*
	mkdir -p $(CHECKS)/build/xcheck/source-$*
	git -C $(CHECKS) archive $* | tar -x -C $(CHECKS)/build/xcheck/source-$*
