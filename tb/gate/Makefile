# Smoke test of the synthesized mr_top netlist in the top-level bench
CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(CHECKS)/tb/gate
PYTHON ?= python3

BUILD ?= $(CHECKS)/build/gate
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5
YOSYS_CELLS := $(shell yosys-config --datdir)/simcells.v
SMOKE_TESTS ?= boot.clocks net.registers frame.small
TEST_LIMIT ?= 7200

ifneq ($(COMMIT),)
COMMIT_ID := $(shell git -C $(CHECKS) rev-parse --short=7 $(COMMIT))
SOURCE := $(BUILD)/source-$(COMMIT_ID)
endif
SOURCE ?= $(CHECKS)

SYNTH := $(BUILD)/synth
NETLIST ?= $(SYNTH)/build/impl/mr_top.v

.DEFAULT_GOAL := gate
.PHONY: gate gate-netlist gate-build gate-selfcheck

gate: gate-build
	bash $(HERE)/smoke.sh "$(OBJ)/Vtb_top" "$(BUILD)" "--seed=$(SEED) --cases=$(CASES) --test-limit=$(TEST_LIMIT)" \
	  $(SMOKE_TESTS)

gate-netlist: $(SYNTH)/build/impl/mr_top.v

# The flow's own script, run where build/impl is this folder's, then the
# same design written as Verilog
$(SYNTH)/build/impl/mr_top.v: $(wildcard $(SOURCE)/rtl/*.sv) $(SOURCE)/flow/synth.tcl $(HERE)/synth.tcl
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)/build/impl
	ln -s $(SOURCE)/rtl $(SYNTH)/rtl
	cd $(SYNTH) && FLOW_SYNTH=$(SOURCE)/flow/synth.tcl yosys -q -l build/impl/synth.log -c $(HERE)/synth.tcl

gate-build:
	@command -v yosys-config >/dev/null && test -f $(ECP5_CELLS)/cells_sim.v && test -f $(YOSYS_CELLS) || \
	  { echo "FAIL gate.cells: the Yosys cell models are missing"; exit 1; }
	@if [ "$(NETLIST)" = "$(SYNTH)/build/impl/mr_top.v" ]; then \
	  $(MAKE) -f $(HERE)/Makefile --no-print-directory gate-netlist SOURCE=$(SOURCE) BUILD=$(BUILD); \
	else test -f $(NETLIST) || { echo "FAIL gate.netlist: no netlist at $(NETLIST)"; exit 1; }; fi
	$(PYTHON) $(HERE)/prepare.py $(NETLIST) $(BUILD)/mr_top_sim.v --models $(PRIMITIVE_FILES) \
	  --library $(ECP5_CELLS)/cells_bb.v --taps $(SOURCE)/tb/top/tb_top.sv > $(BUILD)/prepare.log || \
	  { cat $(BUILD)/prepare.log; exit 1; }
	$(MAKE) -f $(HERE)/Makefile --no-print-directory build SOURCE=$(SOURCE) BUILD=$(BUILD) NETLIST=$(NETLIST) \
	  > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; echo "FAIL gate.build: the netlist bench did not build"; exit 1; }
	@if grep -q "V e r i l a t i o n" $(BUILD)/build.log; then cp $(BUILD)/build.log $(BUILD)/verilator.log; fi
	@for cell in DP16KD TRELLIS_IO; do grep -E "MODDUP: $(ECP5_CELLS)/.*'$$cell'" $(BUILD)/verilator.log >/dev/null || \
	  { echo "FAIL gate.build: no record that our $$cell model was the one kept"; exit 1; }; done

# The same smoke test on a copy of the netlist with one LUT's function
# inverted; it passes only when the smoke test fails
FAULT_MODULE ?= sdram_ctrl$$mr_top.core.sdram_a_controller
FAULT_INDEX ?= 0

gate-selfcheck: gate-netlist
	mkdir -p $(BUILD)/fault
	$(PYTHON) $(HERE)/plant_lut.py $(NETLIST) $(BUILD)/fault/mr_top.v '$(FAULT_MODULE)' $(FAULT_INDEX)
	! $(MAKE) -f $(HERE)/Makefile --no-print-directory gate SOURCE=$(SOURCE) BUILD=$(BUILD)/fault \
	  NETLIST=$(BUILD)/fault/mr_top.v SMOKE_TESTS="$(SMOKE_TESTS)" > $(BUILD)/fault/make.log 2>&1 || \
	  { cat $(BUILD)/fault/make.log; echo "FAIL gate.selfcheck: the planted fault passed"; exit 1; }
	@grep -v "^make" $(BUILD)/fault/make.log | tail -n 40
	@grep -q "^FAIL gate\.[a-z]*\.[a-z_]*: " $(BUILD)/fault/make.log || \
	  { echo "FAIL gate.selfcheck: it failed, but not in a smoke test"; exit 1; }
	@echo "PASS gate.selfcheck: the planted fault was caught"

$(BUILD)/source-%/tb/top/Makefile:
	rm -rf $(BUILD)/source-$*
	mkdir -p $(BUILD)/source-$*
	git -C $(CHECKS) archive $* | tar -x -C $(BUILD)/source-$*

# The bench's own build rules, with the netlist, the Yosys ECP5 cell models
# and our block RAM and pad models in place of the RTL. Ours come first, so
# they are kept over the DP16KD black box and the TRELLIS_IO model of
# cells_sim.v, which Verilator reports as MODDUP.
include $(SOURCE)/tb/top/Makefile

# The PLL instance carries every parameter of the library's black box, and
# those our EHXPLLL model does not know are dropped by prepare.py when they
# hold the library default.
RTL_FILES = $(HERE)/DP16KD.v $(HERE)/PDPW16KD.v $(HERE)/TRELLIS_IO.v $(ECP5_CELLS)/cells_sim.v $(YOSYS_CELLS) \
	$(BUILD)/mr_top_sim.v $(HERE)/core_taps.v
VERILATOR_FLAGS += +incdir+$(ECP5_CELLS) +define+NO_INCLUDES
$(OBJ)/Vtb_top: $(HERE)/DP16KD.v $(HERE)/PDPW16KD.v $(HERE)/TRELLIS_IO.v $(BUILD)/mr_top_sim.v $(HERE)/core_taps.v \
	$(HERE)/Makefile
