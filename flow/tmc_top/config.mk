# ============================================================================
# config.mk : stock-flow design settings of the top level
# ============================================================================

FLOW_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_TOP_DIR)/../common/orfs.mk

export DESIGN_NAME           = tmc_top
export DESIGN_NICKNAME       = tmc_top

# The netlist and its SDC are put into the results folder by the top's make
# include; FLOW_SDC is the same SDC for the hooks that read it again.
export SDC_FILE              = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile views come from the tile's final step, TILE_VIEWS being their
# folder. The SRAM has a typical view only, which stands in every corner.
export SRAM_LEF              = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB              = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS       = $(SRAM_LEF) $(TILE_VIEWS)/tmc_tile.lef
export SLOW_MACRO_LIBS       = $(SRAM_LIB) $(TILE_VIEWS)/tmc_tile_slow.lib
export FAST_MACRO_LIBS       = $(SRAM_LIB) $(TILE_VIEWS)/tmc_tile_fast.lib
export TYPICAL_MACRO_LIBS    = $(SRAM_LIB) $(TILE_VIEWS)/tmc_tile_typical.lib
export ADDITIONAL_GDS        = $(TILE_VIEWS)/tmc_tile.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# floorplan.tcl sets the die and core from the tile and SRAM sizes; the
# footprint places the macros, the keep-out and the pins, and the regions
# follow the scan swap. The macros carry their own halos, so the macro
# placer gets none.
export PRE_FLOORPLAN_TCL     = $(FLOW_TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_TOP_DIR)/post_floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_TOP_DIR)/footprint.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_TOP_DIR)/regions.tcl
export PDN_TCL               = $(FLOW_TOP_DIR)/pdn.tcl
export MACRO_PLACE_HALO      = 0 0
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(FLOW_TOP_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains, one a clock; the tiles carry chains 0 to 23.
export SCAN_CHAINS           = {clk scan_in[24] scan_out[24]} {cfg_clk scan_in[25] scan_out[25]}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55

# The repeaters of the southern broadcast stages' feeds and of the
# duplicate exchange of lanes 3 and 4 are kept to their paths before the
# placement's legalization.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_TOP_DIR)/feeds.tcl

# The port registers' hold against the mean clock arrival takes a few
# thousand delay cells at the fast corner; the constraints' 10 ps hold
# uncertainty is margin enough. The platform's weak cells stay barred,
# except the hold buffers, which give several buffers' delay in one cell.
export HOLD_SLACK_MARGIN     = 5

# The repair after the tree sizes cells and swaps pins and threshold
# voltages, and buffers nothing. Where sizing alone left a few ends a few
# ps short, its buffering pass took out about 2,000 of the placement's
# repeaters and put in 2,800 of its own over the tiles, or, barred from
# taking any out, put in 4,900, which legalization then stacked into the
# channels: 175, 217, 26 and 31 tracks of global route overflow on four
# trials of run top-10, against 1 to 4 where sizing alone met setup. The
# routed repair takes the last ps on extracted wires.
export SETUP_MOVE_SEQUENCE   = size,swap,vt_swap
WEAK_CELLS                   = $(shell zcat -f $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* | \
                                 grep -o '[A-Z][A-Za-z0-9]*xp[0-9]*_ASAP7_75t_R' | sed 's/_ASAP7_75t_R//' | \
                                 grep -v '^HB' | sort -u)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) DFFHQx4* DFFLQ* SDFL* ICG*

# Global routing may end with overflow, so that detailed routing shows
# where the channels still fall short.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_tree.tcl places the trunk from the port, the spines along the
# channels and bands, a driver at each tile's clock pin and the taps of the
# register groups; the tree builder makes only the leaf trees under the
# taps. The SRAMs are left out and hung on their tiles' drivers after it,
# and clock_balance.tcl then evens out taps and tiles at the slow corner.
export PRE_CTS_TCL           = $(FLOW_TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL          = $(FLOW_TOP_DIR)/post_cts.tcl
export CLOCK_ROOT_BUFFER     = BUFx24_ASAP7_75t_R
export CLOCK_SPINE_BUFFER    = BUFx16f_ASAP7_75t_R
export CLOCK_SPINE_SPACING   = 100
export CLOCK_SPINE_EDGE      = 35
export CLOCK_TILE_BUFFER     = BUFx12f_ASAP7_75t_R
export CLOCK_TAP_BUFFER      = BUFx12f_ASAP7_75t_R
export CLOCK_BAND_TAPS       = 5
export CLOCK_LEAF_ARGS       =
export SRAM_CLOCK_DELAY      = HB4xp67_ASAP7_75t_R
export SRAM_CLOCK_BUFFER     = BUFx4f_ASAP7_75t_R

# Balance: the tiles' own insertion delay at the slow and fast corners
# comes with their views. Delay cells are listed with a first estimate of their delay
# into a tree cell at the slow corner, in ps; the trim cells are the sizes
# that a tap or tile driver may take for the last few ps, fastest first.
export TILE_CLOCK_FILES      = $(TILE_VIEWS)/tmc_tile_clock_slow.txt $(TILE_VIEWS)/tmc_tile_clock_fast.txt
export CLOCK_PORT_LEAD_PS    = 0
export CLOCK_PORT_BOUND_PS   = -10
export CLOCK_BALANCE_TOLERANCE_PS = 4
export CLOCK_BALANCE_ROUNDS  = 16
export CLOCK_DELAY_CELLS     = BUFx4f_ASAP7_75t_R 30 BUFx3_ASAP7_75t_R 33 BUFx2_ASAP7_75t_R 38 \
                               HB1xp67_ASAP7_75t_R 46 HB2xp67_ASAP7_75t_R 66 HB3xp67_ASAP7_75t_R 86 \
                               HB4xp67_ASAP7_75t_R 95
export CLOCK_TRIM_CELLS      = BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                               BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R

# The port registers' lead leaves their hold short by about one delay cell
# at the fast corner, from the derates on clock paths that share only the
# root with the budgets' reference register. Their input buffers may take
# these sizes, listed with their delay at the fast corner, in ps.
export PORT_HOLD_PORTS       = trk_* stb_*
export PORT_HOLD_CELLS       = BUFx2_ASAP7_75t_R 12 HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 \
                               HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(FLOW_TOP_DIR)/supply_rc.tcl
