# ============================================================================
# flow.mk : lane tile targets, synthesis to final views
# ============================================================================

FLOW_TILE        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_TILE)/../common/common.mk

TILE_BUILD       ?= $(BUILD)/tmc_tile
TILE_SDC         ?= $(PROJECT_ROOT)/constraints/tmc_tile_func.sdc
TILE_RTL         ?= $(call design_files,tmc_tile)
TILE_CPUS        ?= 0-3

TILE_SYNTH       := $(TILE_BUILD)/synth
TILE_ORFS        := $(TILE_BUILD)/orfs
TILE_RESULTS     := $(TILE_ORFS)/results/asap7/tmc_tile/base
TILE_PLACE       := $(TILE_BUILD)/place
TILE_FINAL       := $(TILE_BUILD)/final
TILE_STAMPS      := $(TILE_BUILD)/stamps

# The flow times scan_en free, so that repair sees the shift paths too and
# pads their hold; sign-off holds it by case analysis in each mode. The views
# are written without the clock port's driver, which would be counted into
# every arc.
TILE_FLOW_SDC    := $(TILE_BUILD)/sdc/tmc_tile_flow.sdc
TILE_VIEW_SDC    := $(TILE_BUILD)/sdc/tmc_tile_views.sdc
TILE_SDC_CMD     = mkdir -p $(TILE_BUILD)/sdc && \
                   sed '/^ *set_case_analysis .*scan_en/d' $(TILE_SDC) > $(TILE_FLOW_SDC) && \
                   sed '/^ *set_driving_cell .*get_ports  *clk\]/d' $(TILE_FLOW_SDC) > $(TILE_VIEW_SDC)

# M6 corridors of the abstract, as the layout settings give them
TILE_M6_CORRIDORS := $(shell sed -n 's/^export TILE_M6_CORRIDORS *= *//p' $(FLOW_TILE)/config.mk)

TILE_FLOW_FILES  := $(FLOW_TILE)/config.mk $(FLOW_COMMON)/orfs.mk $(FLOW_COMMON)/parasitics.tcl \
                    $(PROJECT_ROOT)/tools/tools.mk

# Four threads on four fixed cores.
TILE_RUN         = taskset -c $(TILE_CPUS)
TILE_ORFS_MAKE   = $(TILE_RUN) $(ORFS_MAKE) \
                     DESIGN_CONFIG=$(FLOW_TILE)/config.mk \
                     WORK_HOME=$(TILE_ORFS) \
                     FLOW_SDC=$(TILE_FLOW_SDC) \
                     SCAN_EXCLUDE_FILE=$(TILE_SYNTH)/tmc_tile.unscanned.txt \
                     SCAN_CHAIN_FILE=$(TILE_PLACE)/tmc_tile.chains.tsv

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile equiv-tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
TILE_SYNTH_CMD   = SYNTH_TOP=tmc_tile \
                   SYNTH_OUT=$(TILE_SYNTH) \
                   SYNTH_RTL='$(strip $(TILE_RTL))' \
                   SYNTH_SDC=$(TILE_SDC) \
                   SYNTH_LIBS='$(strip $(SYNTH_LIBS))' \
                   SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
                   SYNTH_THREADS=$(THREADS) \
                   SYNTH_EFFORT=$(SYNTH_EFFORT) \
                   $(TILE_RUN) $(SYNTH_CMD) > $(TILE_SYNTH)/synth.log 2>&1

synth-tile:
	@mkdir -p $(TILE_SYNTH)
	@$(STAGE) $(TILE_STAMPS)/synth.stamp "$(TILE_SYNTH_CMD)" \
	  $(TILE_RTL) $(TILE_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk
	@grep -h "FLOW-040" $(TILE_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Floorplan: netlist into the flow, die, pins, scan swap, taps, grid
# ----------------------------------------------------------------------------
TILE_FLOORPLAN_CMD = $(TILE_SDC_CMD) && \
                     mkdir -p $(TILE_RESULTS) && \
                     cp $(TILE_SYNTH)/tmc_tile.v $(TILE_RESULTS)/1_2_yosys.v && \
                     cp $(TILE_FLOW_SDC) $(TILE_RESULTS)/1_2_yosys.sdc && \
                     $(TILE_ORFS_MAKE) do-1_synth do-floorplan

floorplan-tile: synth-tile
	@$(STAGE) $(TILE_STAMPS)/floorplan.stamp "$(TILE_FLOORPLAN_CMD)" \
	  $(TILE_SYNTH)/tmc_tile.v $(TILE_SYNTH)/tmc_tile.unscanned.txt $(TILE_SDC) $(TILE_FLOW_FILES) \
	  $(FLOW_TILE)/floorplan.tcl $(FLOW_TILE)/pins.tcl $(FLOW_TILE)/pins_frozen.txt $(FLOW_TILE)/pdn.tcl \
	  $(FLOW_COMMON)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement: first placement, scan stitch, timed placement, legalization
# ----------------------------------------------------------------------------
# Timing and size are reported after global placement and again after
# legalization, whose database gives the netlist and the DEF.
TILE_REPORT      = $(TILE_RUN) env DESIGN=tmc_tile OUT=$(TILE_PLACE) SDC=$(TILE_FLOW_SDC) \
                     LIBS='$(strip $(SYNTH_LIBS))' FLOW_COMMON=$(FLOW_COMMON) \
                     PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                     $(PNR_RUN) -threads $(THREADS) $(FLOW_COMMON)/place_report.tcl

TILE_PLACE_CMD   = mkdir -p $(TILE_PLACE)/reports && \
                   $(TILE_ORFS_MAKE) do-place && \
                   STAGE=global_place ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
                     $(TILE_REPORT) > $(TILE_PLACE)/reports/global_place.log 2>&1 && \
                   STAGE=place ODB=$(TILE_RESULTS)/3_place.odb WRITE=1 \
                     $(TILE_REPORT) > $(TILE_PLACE)/reports/place.log 2>&1

place-tile: floorplan-tile
	@$(STAGE) $(TILE_STAMPS)/place.stamp "$(TILE_PLACE_CMD)" \
	  $(TILE_RESULTS)/2_floorplan.odb $(TILE_FLOW_SDC) $(TILE_FLOW_FILES) \
	  $(FLOW_COMMON)/scan_stitch.tcl $(FLOW_COMMON)/place_report.tcl
	@head -9 $(TILE_PLACE)/reports/global_place.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
cts-tile: place-tile
	@$(STAGE) $(TILE_STAMPS)/cts.stamp "$(TILE_ORFS_MAKE) do-cts" \
	  $(TILE_RESULTS)/3_place.odb $(TILE_FLOW_SDC) $(TILE_FLOW_FILES) $(FLOW_COMMON)/post_cts.tcl

route-tile: cts-tile
	@$(STAGE) $(TILE_STAMPS)/route.stamp "$(TILE_ORFS_MAKE) do-route" \
	  $(TILE_RESULTS)/4_cts.odb $(TILE_FLOW_FILES)

# Views come from the final database, one run a corner.
TILE_VIEW        = $(TILE_RUN) env DESIGN=tmc_tile OUT=$(TILE_FINAL) SDC=$(TILE_VIEW_SDC) \
                     ODB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef \
                     $(PNR_RUN) -threads $(THREADS) $(FLOW_COMMON)/views.tcl

TILE_FINAL_CMD   = mkdir -p $(TILE_FINAL) && \
                   $(TILE_ORFS_MAKE) do-finish do-gds && \
                   cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/tmc_tile.def && \
                   cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/tmc_tile.gds && \
                   cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/tmc_tile.v && \
                   cp $(TILE_RESULTS)/6_final.spef $(TILE_FINAL)/tmc_tile.spef && \
                   cp $(TILE_RESULTS)/6_final.sdc $(TILE_FINAL)/tmc_tile.sdc && \
                   $(foreach corner,$(VIEW_CORNERS), \
                     CORNER_NAME=$(corner) LIBS='$(strip $(VIEW_LIBS_$(corner)))' \
                     WRITE_LEF=$(if $(filter slow,$(corner)),1,0) OPEN_CORRIDORS='M6 $(TILE_M6_CORRIDORS)' \
                     $(TILE_VIEW) > $(TILE_FINAL)/views_$(corner).log 2>&1 &&) true

final-tile: route-tile
	@$(STAGE) $(TILE_STAMPS)/final.stamp "$(TILE_FINAL_CMD)" \
	  $(TILE_RESULTS)/5_route.odb $(TILE_VIEW_SDC) $(TILE_FLOW_FILES) $(FLOW_COMMON)/views.tcl

# ----------------------------------------------------------------------------
# Equivalence of the placed, stitched netlist with the RTL
# ----------------------------------------------------------------------------
# The checker needs a real folder, not one behind the build link, with its
# inputs one level below. scan_en is held low and the scan outputs are taken
# off both sides.
TILE_EQUIV       = $(or $(realpath $(TILE_BUILD)),$(error no build folder $(TILE_BUILD)))/equiv
TILE_EQUIV_LIBS  = $(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))

TILE_EQUIV_CMD   = rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in && \
                   $(call equiv_ref,tmc_tile,$(TILE_EQUIV)/in/ref.v,$(TILE_RTL),$(SYNTH_LIBS)) \
                     > $(TILE_EQUIV)/ref.log 2>&1 && \
                   python3 $(FLOW_COMMON)/drop_port.py $(TILE_PLACE)/tmc_tile.v $(TILE_EQUIV)/in/net.v scan_out && \
                   cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages && \
                   sed -e 's|@REF@|in/ref.v|g' -e 's|@NETLIST@|in/net.v|' -e 's|@TOP@|tmc_tile|g' \
                       -e 's|@LIBS@|$(TILE_EQUIV_LIBS)|' -e 's|@CLOCKS@|clk|' \
                       -e 's|@STAGES@|in/stages|' -e 's|@REPORT@|report.json|' \
                       $(EQUIV_JOB) > $(TILE_EQUIV)/job.yaml && \
                   cd $(TILE_EQUIV) && $(TILE_RUN) $(EQUIV_CMD) job.yaml > equiv.log 2>&1

equiv-tile: place-tile
	@$(STAGE) $(TILE_STAMPS)/equiv.stamp "$(TILE_EQUIV_CMD)" \
	  $(TILE_PLACE)/tmc_tile.v $(TILE_SYNTH)/tmc_tile.v $(TILE_RTL) $(EQUIV_JOB)
	@tail -1 $(TILE_EQUIV)/equiv.log
