# ============================================================================
# flow.mk : top-level targets, floorplan to final layout
# ============================================================================

FLOW_TOP         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_TOP)/../common/common.mk

TOP_BUILD        ?= $(BUILD)/tmc_top
TOP_SDC          ?= $(PROJECT_ROOT)/constraints/tmc_top_func.sdc
TOP_CPUS         ?= 8-11
TOP_SYNTH        ?= $(TOP_BUILD)/synth
TOP_NETLIST      ?= $(TOP_SYNTH)/tmc_top.v
TOP_UNSCANNED    ?= $(TOP_SYNTH)/tmc_top.unscanned.txt
TILE_VIEWS       ?= $(BUILD)/tmc_tile/final
PICTURE_EXE      ?= openroad

# The netlist and the tile views come from these targets; runs on other
# inputs set TOP_INPUTS empty. The tile comes first: synthesis of the top
# times the tiles by their slow view once it exists, so a top synthesized
# before the tile would be made again afterwards.
TOP_INPUTS       ?= final-tile synth-top

TOP_ORFS         := $(TOP_BUILD)/orfs
TOP_RESULTS      := $(TOP_ORFS)/results/asap7/tmc_top/base
TOP_FLOORPLAN    := $(TOP_BUILD)/floorplan
TOP_PLACE        := $(TOP_BUILD)/place
TOP_FINAL        := $(TOP_BUILD)/final
TOP_STAMPS       ?= $(TOP_BUILD)/stamps

TOP_TILE_FILES   = $(TILE_VIEWS)/tmc_tile.lef $(TILE_VIEWS)/tmc_tile_slow.lib \
                   $(TILE_VIEWS)/tmc_tile_fast.lib $(TILE_VIEWS)/tmc_tile_typical.lib

# As at the tile, the flow times scan_en free, so that repair sees the shift
# paths too; sign-off holds it by case analysis in each mode.
TOP_FLOW_SDC     := $(TOP_BUILD)/sdc/tmc_top_flow.sdc
TOP_SDC_CMD      = mkdir -p $(TOP_BUILD)/sdc && \
                   sed '/^ *set_case_analysis .*scan_en/d' $(TOP_SDC) > $(TOP_FLOW_SDC)

TOP_FLOW_FILES   := $(FLOW_TOP)/config.mk $(FLOW_TOP)/floorplan.tcl $(FLOW_TOP)/fastroute.tcl $(FLOW_COMMON)/orfs.mk \
                    $(FLOW_COMMON)/parasitics.tcl $(PROJECT_ROOT)/tools/tools.mk

# Four threads on four fixed cores.
TOP_RUN          = taskset -c $(TOP_CPUS)
TOP_ORFS_MAKE    = $(TOP_RUN) $(ORFS_MAKE) \
                     DESIGN_CONFIG=$(FLOW_TOP)/config.mk \
                     WORK_HOME=$(TOP_ORFS) \
                     FLOW_SDC=$(TOP_FLOW_SDC) \
                     TILE_VIEWS=$(TILE_VIEWS) \
                     SCAN_EXCLUDE_FILE=$(TOP_UNSCANNED) \
                     SCAN_CHAIN_FILE=$(TOP_PLACE)/tmc_top.chains.tsv

# A script of ours in the stock flow's environment; $(3) names another tool.
top_script       = $(TOP_ORFS_MAKE) $(if $(3),OPENROAD_EXE=$(3)) run \
                     RUN_SCRIPT=$(FLOW_TOP)/$(1) RUN_LOG_NAME_STEM=$(2)

# Timing, size, netlist and DEF of a saved stage, as at the tile
TOP_REPORT       = $(TOP_RUN) env DESIGN=tmc_top SDC=$(TOP_FLOW_SDC) \
                     LIBS='$(strip $(SYNTH_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/tmc_tile_slow.lib)' \
                     FLOW_COMMON=$(FLOW_COMMON) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 WRITE=1 \
                     $(PNR_RUN) -threads $(THREADS) $(FLOW_COMMON)/place_report.tcl

.PHONY: floorplan-top place-top cts-top grt-top route-top eco-top final-top

# ----------------------------------------------------------------------------
# Floorplan: die, macros, keep-out, regions, pins, scan swap, taps, grid
# ----------------------------------------------------------------------------
TOP_FLOORPLAN_CMD = $(TOP_SDC_CMD) && \
                    mkdir -p $(TOP_RESULTS) $(TOP_FLOORPLAN)/reports && \
                    cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
                    cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
                    $(TOP_ORFS_MAKE) do-1_synth do-floorplan && \
                    STAGE=floorplan OUT=$(TOP_FLOORPLAN) ODB=$(TOP_RESULTS)/2_floorplan.odb \
                      $(TOP_REPORT) > $(TOP_FLOORPLAN)/reports/floorplan.log 2>&1 && \
                    cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOORPLAN)/tmc_top.odb

floorplan-top: $(TOP_INPUTS)
	@$(STAGE) $(TOP_STAMPS)/floorplan.stamp "$(TOP_FLOORPLAN_CMD)" \
	  $(TOP_NETLIST) $(TOP_UNSCANNED) $(TOP_SDC) $(TOP_TILE_FILES) $(TOP_FLOW_FILES) \
	  $(FLOW_TOP)/footprint.tcl $(FLOW_TOP)/macros.tcl $(FLOW_TOP)/pins.tcl \
	  $(FLOW_TOP)/regions.tcl $(FLOW_TOP)/pdn.tcl $(FLOW_TOP)/post_floorplan.tcl $(FLOW_COMMON)/scan_swap.tcl $(FLOW_COMMON)/place_report.tcl

# ----------------------------------------------------------------------------
# Placement: first placement, scan stitch, timed placement, legalization
# ----------------------------------------------------------------------------
# The placed top is then checked, routed globally for the congestion of the
# channels, and drawn.
TOP_PLACE_CMD    = mkdir -p $(TOP_PLACE)/reports && \
                   $(TOP_ORFS_MAKE) do-place && \
                   STAGE=global_place OUT=$(TOP_PLACE) ODB=$(TOP_RESULTS)/3_3_place_gp.odb WRITE=0 \
                     $(TOP_REPORT) > $(TOP_PLACE)/reports/global_place.log 2>&1 && \
                   STAGE=place OUT=$(TOP_PLACE) ODB=$(TOP_RESULTS)/3_place.odb \
                     $(TOP_REPORT) > $(TOP_PLACE)/reports/place.log 2>&1 && \
                   cp $(TOP_RESULTS)/3_place.odb $(TOP_PLACE)/tmc_top.odb && \
                   TOP_STAGE=3_place TOP_OUT=$(TOP_PLACE) $(call top_script,checks.tcl,checks_place) && \
                   QT_QPA_PLATFORM=offscreen TOP_OUT=$(TOP_PLACE) \
                     $(call top_script,picture.tcl,picture_place,$(PICTURE_EXE))

place-top: floorplan-top
	@$(STAGE) $(TOP_STAMPS)/place.stamp "$(TOP_PLACE_CMD)" \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_SDC) $(TOP_FLOW_FILES) \
	  $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/place_report.tcl $(FLOW_TOP)/feeds.tcl \
	  $(FLOW_TOP)/checks.tcl $(FLOW_TOP)/picture.tcl
	@cat $(TOP_PLACE)/reports/checks.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout
# ----------------------------------------------------------------------------
cts-top: place-top
	@$(STAGE) $(TOP_STAMPS)/cts.stamp "$(TOP_ORFS_MAKE) do-cts" \
	  $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_SDC) $(TOP_FLOW_FILES) \
	  $(FLOW_TOP)/pre_cts.tcl $(FLOW_TOP)/clock_tree.tcl $(FLOW_TOP)/post_cts.tcl $(FLOW_TOP)/clock_balance.tcl \
	  $(FLOW_COMMON)/post_cts.tcl $(TILE_VIEWS)/tmc_tile_clock_slow.txt $(TILE_VIEWS)/tmc_tile_clock_fast.txt

# The global route after the tree is where a layout is judged. Detailed
# routing starts only from a global route without overflow, or with no more
# than an overflow that signoff/pending lists as an open miss of the top
# (global_route_overflow, its figure in tracks first). The diagnostic
# setting ALLOW_OVERFLOW=1 routes on, to show where the channels fall short.
ALLOW_OVERFLOW   ?= 0
TOP_GRT_CMD      = $(TOP_ORFS_MAKE) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt && \
                   scripts/grt_overflow.sh $(TOP_ORFS)/logs/asap7/tmc_top/base/5_1_grt.log \
                     > $(TOP_BUILD)/grt_overflow.txt

grt-top: cts-top
	@$(STAGE) $(TOP_STAMPS)/grt.stamp "$(TOP_GRT_CMD)" \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_FILES) $(PROJECT_ROOT)/scripts/grt_overflow.sh
	@cat $(TOP_BUILD)/grt_overflow.txt
	@overflow=$$(sed -n 's/^overflow //p' $(TOP_BUILD)/grt_overflow.txt); \
	 listed=$$(sed -n 's/^tmc_top\.global_route_overflow  *\([0-9][0-9]*\) .*/\1/p' $(PROJECT_ROOT)/signoff/pending); \
	 if ! [[ $$overflow =~ ^[0-9]+$$ ]]; then \
	   echo "grt-top: no overflow figure in $(TOP_BUILD)/grt_overflow.txt"; \
	   exit 1; \
	 elif [ "$$overflow" = 0 ]; then \
	   exit 0; \
	 elif [ "$(ALLOW_OVERFLOW)" = 1 ]; then \
	   echo "grt-top: $$overflow tracks of overflow; routed on for diagnosis"; \
	 elif [ -n "$$listed" ] && [ "$$overflow" -le "$$listed" ]; then \
	   echo "grt-top: $$overflow tracks of overflow, within the open miss of $$listed listed in signoff/pending; detailed routing goes on"; \
	 else \
	   echo "grt-top: the global route after the tree has overflow; detailed routing is not started"; \
	   exit 1; \
	 fi

# Timing is repaired after the tree; the global route's parasitics would
# have repair buffer thousands of nets again.
route-top: grt-top
	@$(STAGE) $(TOP_STAMPS)/route.stamp "$(TOP_ORFS_MAKE) SKIP_INCREMENTAL_REPAIR=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_FILES)

# The routed top's last fix: timing repair on extracted wires, rerouted in
# rounds. The repair is the layout tool's own, so its script stands with
# the tools.
TOP_ECO_SCRIPT   := $(PROJECT_ROOT)/tools/eco_top.tcl

# The routed repair keeps more setup on the port registers and the paths
# into the tiles, for two offsets measured on run top-10. Flat timing
# picks the port budgets' reference register among all registers, the
# tiles' 92,000 included, as the one nearest the mean at both corners: a
# register of tile 8, whose late arrival at SS lies 36.9 ps after that of
# the top's own reference (766.4 against 729.5 ps). And sign-off read the
# path from the strip's stub registers into tile 0 43.7 ps slower than the
# layout's extraction (32.3 ps of it in the launch clock through the
# strip's tap), and missed setup there by 1.0 ps with a margin of 37 ps.
# The margin covers the larger of the two.
ECO_SETUP_MARGIN_PS := 45

eco-top: route-top
	@$(STAGE) $(TOP_STAMPS)/eco.stamp "$(TOP_ORFS_MAKE) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco SUPPLY_RC_TCL=$(FLOW_TOP)/supply_rc.tcl ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)" \
	  $(TOP_RESULTS)/5_2_route.odb $(TOP_ECO_SCRIPT) $(TOP_FLOW_FILES) $(FLOW_TOP)/supply_rc.tcl

# Sign-off reads the DEF and the merged GDS. The hand-off views come from
# the final database, one run a corner, from an SDC without the clock
# port's driver.
TOP_VIEW_SDC     := $(TOP_BUILD)/sdc/tmc_top_views.sdc
TOP_VIEW         = $(TOP_RUN) env DESIGN=tmc_top OUT=$(TOP_FINAL) SDC=$(TOP_VIEW_SDC) \
                     ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef \
                     $(PNR_RUN) -threads $(THREADS) $(FLOW_COMMON)/views.tcl

# Before the final report, nets that the routed repair left over their
# library's slew or load limit at the slow corner get a strong buffer after
# their driver; the stage stops at more than a touch-up's worth.
SLEW_FIX_BUFFER  := BUFx12f_ASAP7_75t_R
SLEW_FIX_LIMIT   := 50
TOP_SLEW_FIX     = $(TOP_ORFS_MAKE) CORNERS=slow run RUN_SCRIPT=$(TOOLS_DIR)/slew_fix.tcl \
                     RUN_LOG_NAME_STEM=6_0_slew_fix SUPPLY_RC_TCL=$(FLOW_TOP)/supply_rc.tcl \
                     SLEW_FIX_SDC=$(TOP_VIEW_SDC) SLEW_FIX_BUFFER=$(SLEW_FIX_BUFFER) \
                     SLEW_FIX_LIMIT=$(SLEW_FIX_LIMIT)

# Then clock nets whose register pins the routed repair
# left over the clock slew limit at the typical corner (60 ps at sign-off)
# get a strong buffer after their driver.
CLOCK_SLEW_PS    := 50
CLOCK_SLEW_BUFFER := BUFx12f_ASAP7_75t_R
TOP_CLOCK_SLEW   = $(TOP_ORFS_MAKE) CORNERS=typical run RUN_SCRIPT=$(TOOLS_DIR)/clock_slew.tcl \
                     RUN_LOG_NAME_STEM=6_0_clock_slew SUPPLY_RC_TCL=$(FLOW_TOP)/supply_rc.tcl \
                     CLOCK_SLEW_SDC=$(TOP_VIEW_SDC) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
                     CLOCK_SLEW_BUFFER=$(CLOCK_SLEW_BUFFER)

# Then the ends that the routed repair left within a few ps of hold at the
# fast corner get a delay cell each, scan-in pins and ends reached from
# input ports within 20 ps: sign-off read one scan hop between two rows' OR
# stages 0.3 ps short on run top-6, which the layout's own extraction reads
# 11.7 ps long, and on run top-9 three stub port inputs 3.5 ps short, read
# 8.4 ps long here, and a scan hop between two lane port taps 2.0 ps short,
# read 17.7 ps long here. The stage stops if it
# finds more ends than a final touch-up should change. With the designed
# tree about 370 scan-in pins and 250 ends reached from input ports come
# here under 20 ps (run record "Top, a clock tree of its own"), against
# the 5 ps that the repair after the tree holds. Output ports take the
# same 20 ps as the ends reached from input ports: both count from the
# budgets' reference register, whose arrival the two extractions read
# apart by as much. With 20 ps in place of the 40 ps that they once took,
# flat timing meets hold at FF by 13.5 ps (run top-10).
HOLD_FIX_MARGIN_PS := 3
HOLD_FIX_SCAN_MARGIN_PS := 20
HOLD_FIX_PORT_MARGIN_PS := 20
HOLD_FIX_INPUT_MARGIN_PS := 20
HOLD_FIX_LIMIT   := 800
HOLD_FIX_CELL    := HB1xp67_ASAP7_75t_R
TOP_HOLD_FIX     = $(TOP_ORFS_MAKE) CORNERS=fast run RUN_SCRIPT=$(TOOLS_DIR)/hold_fix.tcl \
                     RUN_LOG_NAME_STEM=6_0_hold_fix SUPPLY_RC_TCL=$(FLOW_TOP)/supply_rc.tcl \
                     HOLD_FIX_SDC=$(TOP_VIEW_SDC) HOLD_FIX_MARGIN_PS=$(HOLD_FIX_MARGIN_PS) \
                     HOLD_FIX_SCAN_MARGIN_PS=$(HOLD_FIX_SCAN_MARGIN_PS) \
                     HOLD_FIX_PORT_MARGIN_PS=$(HOLD_FIX_PORT_MARGIN_PS) \
                     HOLD_FIX_INPUT_MARGIN_PS=$(HOLD_FIX_INPUT_MARGIN_PS) \
                     HOLD_FIX_LIMIT=$(HOLD_FIX_LIMIT) HOLD_FIX_CELL=$(HOLD_FIX_CELL)

TOP_FINAL_CMD    = mkdir -p $(TOP_FINAL) && \
                   sed '/^ *set_driving_cell .*get_ports  *{*clk[ }]/d' $(TOP_FLOW_SDC) > $(TOP_VIEW_SDC) && \
                   $(TOP_ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc && \
                   $(TOP_SLEW_FIX) && \
                   $(TOP_CLOCK_SLEW) && \
                   $(TOP_HOLD_FIX) && \
                   $(TOP_ORFS_MAKE) run RUN_SCRIPT=$(TOOLS_DIR)/final_report.tcl RUN_LOG_NAME_STEM=6_report \
                     SUPPLY_RC_TCL=$(FLOW_TOP)/supply_rc.tcl && \
                   $(TOP_ORFS_MAKE) do-6_final.sdc do-gds && \
                   cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/tmc_top.def && \
                   cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/tmc_top.gds && \
                   cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/tmc_top.v && \
                   cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/tmc_top.spef && \
                   cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/tmc_top.sdc && \
                   $(foreach corner,$(VIEW_CORNERS), \
                     CORNER_NAME=$(corner) \
                     LIBS='$(strip $(VIEW_LIBS_$(corner)) $(SRAM_LIB) $(TILE_VIEWS)/tmc_tile_$(corner).lib)' \
                     WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
                     $(TOP_VIEW) > $(TOP_FINAL)/views_$(corner).log 2>&1 &&) true

final-top: eco-top
	@$(STAGE) $(TOP_STAMPS)/final.stamp "$(TOP_FINAL_CMD)" \
	  $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_FILES) $(FLOW_TOP)/supply_rc.tcl $(TOOLS_DIR)/slew_fix.tcl $(TOOLS_DIR)/clock_slew.tcl \
	  $(TOOLS_DIR)/hold_fix.tcl $(TOOLS_DIR)/final_report.tcl \
	  $(TILE_VIEWS)/tmc_tile.gds $(TILE_VIEWS)/tmc_tile_slow.lib $(FLOW_COMMON)/views.tcl
