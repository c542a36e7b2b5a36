# Unit tests of the camera, flash and PHY/host models
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODELS ?= $(ROOT)/tb/models
BUILD ?= $(ROOT)/build/tb_models
CXXFLAGS := -O2 -std=c++17 -Wall -Wextra

TESTS := camera_model_test flash_model_test phy_host_model_test

.PHONY: test build selfcheck clean

test:
	bash $(MODELS)/run_tests.sh "$(MAKE)" "$(BUILD)"

build: $(addprefix $(BUILD)/,$(TESTS))

$(BUILD)/%_test: $(MODELS)/%_test.cpp $(MODELS)/%.cpp $(MODELS)/%.h
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -I$(MODELS) $(MODELS)/$*_test.cpp $(MODELS)/$*.cpp -o $@

selfcheck:
	bash $(MODELS)/selfcheck.sh

clean:
	rm -rf $(BUILD)
