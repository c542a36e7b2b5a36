# bebhionn-mr build and test entry points

BUILD     ?= build
PYTHON    ?= python3
SEED      ?= 1
RTL_FILES  = rtl/mr_pkg.sv $(filter-out rtl/mr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PRIMITIVES = $(sort $(wildcard tb/primitives/*.v))

.PHONY: test tools-check lint refmodel refmodel-test engine-test sdram-test network-test models-test fifo-test memory-test flash-test result-test \
        camera-test scheduler-test top-test faults \
        pins doc-pins synth pnr pack impl timing model cases-full full coverage gate xcheck clean

# CI test command
test:
	$(PYTHON) tools/testsuite.py

tools-check:
	@for tool in yosys nextpnr-ecp5 ecppack verilator iverilog gcc g++ $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mr_top $(RTL_FILES) $(PRIMITIVES)

# reference model
refmodel:
	$(MAKE) -C refmodel BUILD_DIR=$(abspath $(BUILD))/refmodel

refmodel-test: refmodel
	$(PYTHON) refmodel/tests/run_tests.py $(BUILD)/refmodel/mrmodel

# unit testbenches
engine-test: refmodel
	$(MAKE) -C tb/engine test

sdram-test:
	$(MAKE) -C tb/sdram test

network-test:
	$(MAKE) -C tb/network test

models-test:
	$(MAKE) -C tb/models test

fifo-test:
	$(MAKE) -C tb/fifo test

memory-test:
	$(MAKE) -C tb/memory test

flash-test:
	$(MAKE) -C tb/flash test

result-test:
	$(MAKE) -C tb/result test

camera-test:
	$(MAKE) -C tb/camera test

scheduler-test:
	$(MAKE) -C tb/scheduler test

top-test: refmodel
	$(MAKE) -C tb/top test

# full-size frames through the whole top level, outside CI
full:
	$(MAKE) -C tb/top full

# release checks, outside CI; COMMIT=<rev> tests an export of that commit
coverage:
	$(MAKE) -f tb/coverage/Makefile $(if $(COMMIT),COMMIT=$(COMMIT))

gate:
	$(MAKE) -f tb/gate/Makefile $(if $(COMMIT),COMMIT=$(COMMIT))

xcheck:
	$(MAKE) -f tb/xcheck/Makefile $(if $(COMMIT),COMMIT=$(COMMIT))

# planted faults, each in its own copy, must each be caught
faults:
	$(PYTHON) tools/faults/faults.py run

# implementation
# the pin table of the interface document is generated; it must match the LPF
pins:
	mkdir -p $(BUILD)/pins
	$(PYTHON) tools/check_pins.py constraints/mr_top.lpf rtl/mr_top.sv --rst $(BUILD)/pins/pins.inc
	$(PYTHON) tools/check_clock_plan.py constraints/mr_top.lpf
	diff -u doc/pins.inc $(BUILD)/pins/pins.inc || { echo "doc/pins.inc is out of date: make doc-pins"; exit 1; }

doc-pins:
	$(PYTHON) tools/check_pins.py constraints/mr_top.lpf rtl/mr_top.sv --rst doc/pins.inc

synth:
	mkdir -p $(BUILD)/impl
	yosys -q -l $(BUILD)/impl/synth.log -c flow/synth.tcl

pnr: synth
	flow/pnr.sh $(SEED)

pack:
	flow/pack.sh $(SEED)

# CI: synthesis, a place and route that must complete, and the bitstream;
# whether every clock is met is the separate timing step
impl: synth
	flow/pnr.sh $(SEED) || [ $$? -eq 1 ]
	flow/pack.sh $(SEED)

timing:
	$(PYTHON) tools/report_timing.py $(BUILD)/impl/report-seed$(SEED).json --log $(BUILD)/impl/pnr-seed$(SEED).log \
	  --stat $(BUILD)/impl/synth_stat.txt --lpf constraints/mr_top.lpf
	$(PYTHON) tools/check_levels.py $(BUILD)/impl/mr_top.json --across 3 --show 10
	$(PYTHON) tools/check_crossings.py $(BUILD)/impl/mr_top-routed-seed$(SEED).json \
	  $(BUILD)/impl/mr_top-routed-seed$(SEED).sdf

# protocol models, outside CI
model:
	$(MAKE) -C protocol model

# full-size inputs, outside CI
cases-full:
	$(PYTHON) tests/cases/generate.py --full $(BUILD)/cases-full

clean:
	rm -rf $(BUILD)/*
