# ============================================================================
# common.mk : paths, libraries and stage runner for both levels
# ============================================================================

ifndef FLOW_COMMON
FLOW_COMMON      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT     := $(abspath $(FLOW_COMMON)/../..)
BUILD            := $(PROJECT_ROOT)/build

include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME        ?= /opt/orfs/flow
ASAP7_LIBS       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries for synthesis
# ----------------------------------------------------------------------------
# Slow corner, LVT first so that it sets the units; RVT and SLVT may be mixed in.
SYNTH_VTS        := LVT RVT SLVT
SYNTH_LIBS       = $(call corner_libs,SS)
SRAM_LIB         := $(ASAP7_LIBS)/fakeram_256x128.lib

# Corners of the timing views, by the names of the view files
corner_libs      = $(foreach vt,$(SYNTH_VTS), \
                     $(filter-out %FAKE.lib %250407.lib.gz,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
VIEW_CORNERS     := slow typical fast
VIEW_LIBS_slow   := $(call corner_libs,SS)
VIEW_LIBS_typical := $(call corner_libs,TT)
VIEW_LIBS_fast   := $(call corner_libs,FF)

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN. The rest
# follows the platform's own list (tiny drives) and keeps scan and clock-gate
# cells for the swap and the RTL's own gates.
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
THREADS          ?= 4
STAGE            = $(FLOW_COMMON)/stage.sh
# The stock flow's stages depend on each other's files, not on targets, so
# its make runs them one at a time even under a parallel make.
ORFS_MAKE        = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) NUM_CORES=$(THREADS)

STUBS_PER_STATION := $(shell sed -n 's/.*STUBS_PER_STATION *= *\([0-9]*\).*/\1/p' $(PROJECT_ROOT)/rtl/tmc_pkg.sv)

empty            :=
space            := $(empty) $(empty)
comma            := ,

# Files of a design, in the order of its design description
design_files     = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
                     'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/$(1).json"))["files"]))'))

endif
