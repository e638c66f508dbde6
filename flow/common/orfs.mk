# ============================================================================
# orfs.mk : stock-flow settings shared by the tile and the top
# ============================================================================

FLOW_COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Platform and corners
# ----------------------------------------------------------------------------
export PLATFORM              = asap7
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)
export GDS_ALLOW_EMPTY       = fakeram.*

# The platform sets its own list after this file is read; override keeps
# ours. DFFHQx4 has no scan twin, SDFL and DFFLQ fall on the other edge, and
# the clock gates come only from the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The platform's clock wire of 51 ohm/um is replaced by M5 (19 ohm/um).
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL    = $(FLOW_COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export SETUP_SLACK_MARGIN    = 0
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN     = 15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so timing is repaired only after the SDC has
# been read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(FLOW_COMMON_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS   = 1
