# Line coverage of rtl/*.sv under the CI suite of the top-level bench
CHECKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(CHECKS)/tb/coverage
PYTHON ?= python3

BUILD ?= $(CHECKS)/build/coverage
THRESHOLD ?= 90
COVERAGE_FROM ?= settled
RESULTS ?= $(BUILD)/$(COVERAGE_FROM)
DATA ?= $(RESULTS)/data
SHARDS ?= 2
SHARD_LIMIT ?= 5400
TEST_LIMIT ?= 1200

# COMMIT=<rev> exports that commit into the build folder and tests it;
# SOURCE=<tree> names a tree exported beforehand
ifneq ($(COMMIT),)
COMMIT_ID := $(shell git -C $(CHECKS) rev-parse --short=7 $(COMMIT))
SOURCE := $(BUILD)/source-$(COMMIT_ID)
endif
SOURCE ?= $(CHECKS)

.DEFAULT_GOAL := coverage
.PHONY: coverage coverage-run coverage-report coverage-selfcheck

coverage: coverage-run
	$(MAKE) -f $(HERE)/Makefile --no-print-directory coverage-report SOURCE=$(SOURCE) BUILD=$(BUILD) RESULTS=$(RESULTS)

coverage-run:
	COVERAGE_FROM=$(COVERAGE_FROM) bash $(HERE)/run.sh "$(MAKE) -f $(HERE)/Makefile SOURCE=$(SOURCE) BUILD=$(BUILD)" "$(BUILD)" "$(DATA)" \
	  "--suite=ci --seed=$(SEED) --cases=$(CASES) --test-limit=$(TEST_LIMIT) $(BENCH_ARGS)" $(SHARD_LIMIT)

coverage-report:
	rm -rf $(RESULTS)/annotated $(RESULTS)/listing $(RESULTS)/merged.dat $(RESULTS)/report.txt
	@test -n "$$(ls $(DATA)/*.dat 2>/dev/null)" || { echo "FAIL coverage.data: no coverage data in $(DATA)"; exit 1; }
	verilator_coverage --write $(RESULTS)/merged.dat $(DATA)/*.dat
	verilator_coverage --annotate $(RESULTS)/annotated --annotate-min 1 $(RESULTS)/merged.dat > $(RESULTS)/annotate.log
	$(PYTHON) $(CHECKS)/tools/coverage.py $(RESULTS)/merged.dat --rtl $(RTL_DIR) --threshold $(THRESHOLD) \
	  --listing $(RESULTS)/listing --report $(RESULTS)/report.txt

# The report on bad inputs, from the data of the last run: a threshold above
# its figure, a data folder without files and a data file that is empty.
# It passes only when every one of them fails.
SELFCHECK := $(RESULTS)/selfcheck

coverage-selfcheck:
	@test -n "$$(ls $(DATA)/*.dat 2>/dev/null)" || { echo "FAIL coverage.selfcheck: no data of a run in $(DATA)"; exit 1; }
	rm -rf $(SELFCHECK)
	mkdir -p $(SELFCHECK)/threshold $(SELFCHECK)/missing/data $(SELFCHECK)/empty/data
	touch $(SELFCHECK)/empty/data/empty.dat
	@status=0; \
	for case in "threshold DATA=$(DATA) THRESHOLD=99.9" "missing DATA=$(SELFCHECK)/missing/data" \
	    "empty DATA=$(SELFCHECK)/empty/data"; do \
	  name=$${case%% *}; \
	  if $(MAKE) -f $(HERE)/Makefile --no-print-directory coverage-report SOURCE=$(SOURCE) BUILD=$(BUILD) \
	      RESULTS=$(SELFCHECK)/$$name $${case#* } > $(SELFCHECK)/$$name.log 2>&1; then \
	    echo "FAIL coverage.selfcheck.$$name: the report passed"; status=1; \
	  else \
	    echo "PASS coverage.selfcheck.$$name: $$(grep -E '^FAIL|rror' $(SELFCHECK)/$$name.log | head -n 1)"; \
	  fi; \
	done; exit $$status

$(BUILD)/source-%/tb/top/Makefile:
	rm -rf $(BUILD)/source-$*
	mkdir -p $(BUILD)/source-$*
	git -C $(CHECKS) archive $* | tar -x -C $(BUILD)/source-$*

# The bench's own build rules with line coverage added. tb/top's Makefile
# takes its paths from SOURCE and BUILD, so the bench and RTL are those of
# the tree under test.
include $(SOURCE)/tb/top/Makefile

VERILATOR_FLAGS += --coverage-line -LDFLAGS "-Wl,--wrap=_ZN7Vtb_top5finalEv,--wrap=_ZN16VerilatedContext8assertOnEb"
BENCH_SOURCES += $(HERE)/coverage_write.cpp
$(OBJ)/Vtb_top: $(HERE)/coverage_write.cpp $(HERE)/Makefile
