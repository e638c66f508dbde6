# ============================================================================
# Makefile : reference model, test vectors and model self-test
# ============================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT      := $(abspath $(MODEL_DIR)/..)
BUILD     := $(ROOT)/build/model
CASES     := $(ROOT)/tests/cases
PACKAGE   := $(ROOT)/rtl/tmc_pkg.sv

CXX       := g++
CXXFLAGS  := -O2 -std=c++17 -Wall -Wextra -MMD -MP -I$(MODEL_DIR) -I$(BUILD)

.PHONY: all vectors check clean

all: $(BUILD)/gen_vectors $(BUILD)/selftest

vectors: $(BUILD)/gen_vectors
	@mkdir -p $(CASES)
	$(BUILD)/gen_vectors $(CASES)

check: $(BUILD)/selftest
	$(BUILD)/selftest

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sizes mirrored from the RTL package
# ----------------------------------------------------------------------------

PARAMETERS := STUBS_PER_STATION LATENCY

$(BUILD)/tmc_params.h: $(PACKAGE) $(MODEL_DIR)/Makefile
	@mkdir -p $(BUILD)
	@for name in $(PARAMETERS); do \
	  value=$$(sed -n -E "s/^[[:space:]]*localparam[[:space:]]+int[[:space:]]+$$name[[:space:]]*=[[:space:]]*([0-9]+)[[:space:]]*;.*/\1/p" $<); \
	  if [ "$$(printf '%s\n' $$value | grep -c .)" != 1 ]; then \
	    echo "$<: no single integer value for $$name" >&2; exit 1; \
	  fi; \
	  printf 'constexpr int %s = %s;\n' $$name $$value; \
	done > $@.body
	@{ echo '// Generated from rtl/tmc_pkg.sv by model/Makefile; do not edit'; \
	   echo '#pragma once'; echo 'namespace tmc {'; cat $@.body; echo '}'; } > $@
	@rm -f $@.body

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

$(BUILD)/%.o: $(MODEL_DIR)/%.cpp $(BUILD)/tmc_params.h
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/gen_vectors: $(BUILD)/gen_vectors.o $(BUILD)/tmc_model.o
	$(CXX) $^ -o $@

$(BUILD)/selftest: $(BUILD)/selftest.o $(BUILD)/tmc_model.o
	$(CXX) $^ -o $@

-include $(wildcard $(BUILD)/*.d)
