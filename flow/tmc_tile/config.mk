# ============================================================================
# config.mk : stock-flow design settings of the lane tile
# ============================================================================

FLOW_TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_TILE_DIR)/../common/orfs.mk

export DESIGN_NAME           = tmc_tile
export DESIGN_NICKNAME       = tmc_tile

# The netlist and its SDC are put into the results folder by the tile's
# make include; FLOW_SDC is the same SDC for the hooks that read it again.
export SDC_FILE              = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The SRAM's LEF is read for its pin places only; the tile holds no macro.
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export PRE_FLOORPLAN_TCL     = $(FLOW_TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_TILE_DIR)/pins.tcl
export PDN_TCL               = $(FLOW_TILE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER     = M6

# Two horizontal M6 corridors (lower and upper edges, um) are left free of
# the tile's own wiring and supply straps, for the top's buses across the
# tile rows. The tile's abstract opens them.
export TILE_M6_CORRIDORS     = 19.232 31.120 58.112 70.000

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Two chains on clk, each between its own pair of ports.
export SCAN_CHAINS           = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.65
