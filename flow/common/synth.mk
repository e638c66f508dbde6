# ============================================================================
# synth.mk : synthesis of the top, with the tiles as macros
# ============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/common.mk

TOP_BUILD        ?= $(BUILD)/tmc_top
TOP_SDC          ?= $(PROJECT_ROOT)/constraints/tmc_top_func.sdc
TOP_RTL          ?= $(call design_files,tmc_top)
TOP_CPUS         ?= 8-11
TOP_SYNTH        := $(TOP_BUILD)/synth
TOP_STAMPS       := $(TOP_BUILD)/stamps

# The tile is a black box whose RTL gives the ports; once its slow view
# exists, that gives the timing too. The SRAM is a library cell.
TOP_TILE_LIB     = $(wildcard $(BUILD)/tmc_tile/final/tmc_tile_slow.lib)
TOP_MACRO_LIBS   = $(SRAM_LIB) $(TOP_TILE_LIB)

TOP_SYNTH_CMD    = SYNTH_TOP=tmc_top \
                   SYNTH_OUT=$(TOP_SYNTH) \
                   SYNTH_RTL='$(strip $(TOP_RTL))' \
                   SYNTH_SDC=$(TOP_SDC) \
                   SYNTH_LIBS='$(strip $(SYNTH_LIBS))' \
                   SYNTH_MACRO_LIBS='$(strip $(TOP_MACRO_LIBS))' \
                   SYNTH_BLACKBOXES=tmc_tile \
                   SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
                   SYNTH_THREADS=$(THREADS) \
                   SYNTH_EFFORT=$(SYNTH_EFFORT) \
                   taskset -c $(TOP_CPUS) $(SYNTH_CMD) > $(TOP_SYNTH)/synth.log 2>&1

# A tile view made for another STUBS_PER_STATION has the wrong dup_* buses.
TOP_TILE_CHECK   = width=$$(sed -n '/type ("dup_owned")/,/}/s/.*bit_width *: *\([0-9]*\).*/\1/p' $(TOP_TILE_LIB)); \
                   if [ "$$width" != "$$((4 * $(STUBS_PER_STATION)))" ]; then \
                     echo "synth-top: the tile view has $$width dup_owned bits, the package asks for $$((4 * $(STUBS_PER_STATION)))"; \
                     exit 1; \
                   fi

.PHONY: synth-top
synth-top:
	@mkdir -p $(TOP_SYNTH)
	@echo "synth-top: STUBS_PER_STATION = $(STUBS_PER_STATION)"
	@$(if $(TOP_TILE_LIB),$(TOP_TILE_CHECK))
	@$(STAGE) $(TOP_STAMPS)/synth.stamp "$(TOP_SYNTH_CMD)" \
	  $(TOP_RTL) $(TOP_SDC) $(wildcard $(dir $(TOP_SDC))*.tcl) $(TOP_MACRO_LIBS) \
	  $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log
