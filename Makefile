# ============================================================================
# Makefile : build, test and sign-off targets of the correlator
# ============================================================================

SHELL            := /bin/bash
.DEFAULT_GOAL    := all

include flow/tmc_tile/flow.mk
include flow/common/synth.mk
include flow/tmc_top/flow.mk
include tools/sim.mk

SIGNOFF          ?= signoff
SIGNOFF_OUT      := $(BUILD)/signoff

.PHONY: all vectors model-check bench views signoff ci ci-signoff ci-layout ci-flow ci-early ci-targets clean \
        scan-shift-tile scan-shift-top reset-x reset-assert flat-timing ir-sum vt-share handoff stage-table \
        clock-report

all: views

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------
vectors:
	$(MAKE) -C model vectors

model-check:
	$(MAKE) -C model check

bench:
	tb/run_bench.sh

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
views: final-tile final-top

# The hand-off takes the views as the final stages left them and does not
# make them, because a flow setting changed since the last build would have
# views rebuild the layouts. Run make views handoff to rebuild them first.
HANDOFF_DIR      ?= $(BUILD)/handoff
TILE_LAYOUT_RUN  ?= run tile-6, built from an empty folder at commit ebe53ff
TOP_LAYOUT_RUN   ?= run top-11, built from an empty folder at commit ebe53ff

handoff:
	OUT=$(HANDOFF_DIR) TILE_VIEWS=$(TILE_FINAL) TOP_VIEWS=$(TOP_FINAL) \
	  TILE_RUN='$(TILE_LAYOUT_RUN)' TOP_RUN='$(TOP_LAYOUT_RUN)' scripts/handoff.sh

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------
# The tile is judged first: the top's check of its levels needs a run of
# the tile's own on the same GDS, and judged side by side the top found
# none. SIGNOFF_ARGS passes options (--record writes runs/signoff.csv). The
# project's own checks run after the command, whatever its verdict, and the
# target fails if any of them failed.
SIGNOFF_ARGS     ?=
SIGNOFF_JOBS     ?= 8
signoff: views
	@status=0; \
	 $(SIGNOFF) run signoff/tmc_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tmc_tile || status=1; \
	 $(SIGNOFF) run signoff/tmc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tmc_top || status=1; \
	 $(MAKE) -k scan-shift-tile scan-shift-top reset-x reset-assert flat-timing ir-sum vt-share || status=1; \
	 scripts/check_targets.sh tmc_tile || status=1; \
	 scripts/check_targets.sh tmc_top || status=1; \
	 exit $$status

# ----------------------------------------------------------------------------
# Checks across the levels, outside CI
# ----------------------------------------------------------------------------
# Flat timing reads both levels' final netlists, with each tile copy's
# parasitics, in every mode at SS and FF; the IR sum adds the two levels'
# sign-off drops for each rail.
flat-timing: final-tile final-top
	STA_EXE=$(PNR_EXE) OUT=$(BUILD)/flat_timing taskset -c $(TOP_CPUS) scripts/flat_timing.sh

ir-sum:
	scripts/ir_sum.py $(SIGNOFF_OUT)/tmc_tile/report.json $(SIGNOFF_OUT)/tmc_top/report.json

# SLVT share of each level's final cells, against the specification's 32%
SLVT_LIMIT_PCT   := 32
vt-share: final-tile final-top
	@status=0; \
	 scripts/vt_share.py $(TILE_FINAL)/tmc_tile.def $(SLVT_LIMIT_PCT) || status=1; \
	 scripts/vt_share.py $(TOP_FINAL)/tmc_top.def $(SLVT_LIMIT_PCT) || status=1; \
	 exit $$status

# The stage table's timing section and the clock report read the final
# databases as they stand. Name the layouts' runs on the command line when
# a database has changed (TILE_LAYOUT_RUN, TOP_LAYOUT_RUN).
REPORT_CPUS      ?= 12-14
REPORT_THREADS   ?= 3
STAGE_TABLE_DOC  ?= doc/stage_table.rst
STAGE_TABLE_OUT  ?= $(BUILD)/stage_table
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report

stage-table:
	PNR_RUN='$(PNR_RUN)' THREADS=$(REPORT_THREADS) OUT=$(STAGE_TABLE_OUT) DOC=$(STAGE_TABLE_DOC) \
	  CELL_LIBS='$(strip $(VIEW_LIBS_slow))' SRAM_LIB=$(SRAM_LIB) TILE_LIB=$(TILE_FINAL)/tmc_tile_slow.lib \
	  TILE_ODB=$(TILE_RESULTS)/6_final.odb TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  TILE_RUN='$(TILE_LAYOUT_RUN)' TOP_RUN='$(TOP_LAYOUT_RUN)' \
	  taskset -c $(REPORT_CPUS) scripts/stage_table.sh

# $(call clock_report,LEVEL,CORNER,RESULTS,LIBS)
clock_report     = env CORNER=$(2) OUT=$(CLOCK_REPORT_DIR)/$(1)_$(2).txt \
                     ODB=$(3)/6_final.odb SPEF=$(3)/6_final.spef SDC=$(PROJECT_ROOT)/constraints/$(1)_func.sdc \
                     LIBS='$(strip $(4))' taskset -c $(REPORT_CPUS) $(PNR_RUN) -threads $(REPORT_THREADS) \
                     scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1)_$(2).log 2>&1

clock-report:
	@rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	$(call clock_report,tmc_tile,slow,$(TILE_RESULTS),$(VIEW_LIBS_slow))
	$(call clock_report,tmc_tile,fast,$(TILE_RESULTS),$(VIEW_LIBS_fast))
	$(call clock_report,tmc_top,slow,$(TOP_RESULTS),$(VIEW_LIBS_slow) $(SRAM_LIB) $(TILE_FINAL)/tmc_tile_slow.lib)
	$(call clock_report,tmc_top,fast,$(TOP_RESULTS),$(VIEW_LIBS_fast) $(SRAM_LIB) $(TILE_FINAL)/tmc_tile_fast.lib)
	@cat $(CLOCK_REPORT_DIR)/*.txt

# Every asynchronous reset flop feeds one plain flop, and that flop one more,
# before any logic or port sees the reset assert.
reset-assert:
	scripts/check_reset_assert.py designs/tmc_top.json

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench and mutants run beside the tile's layout, which keeps four cores.
ci:
	$(MAKE) -j2 --output-sync=target ci-signoff ci-layout

ci-layout: ci-flow ci-early ci-targets

ci-signoff:
	$(SIGNOFF) run signoff/tmc_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_tile
	$(SIGNOFF) run signoff/tmc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

ci-flow: equiv-tile

ci-early: place-tile synth-top
	$(SIGNOFF) run signoff/tmc_tile.toml --early $(TILE_PLACE)/tmc_tile.def --out $(SIGNOFF_OUT)/ci_tile_early
	$(SIGNOFF) run signoff/tmc_top.toml --early $(TOP_SYNTH)/tmc_top.v --out $(SIGNOFF_OUT)/ci_top_early

ci-targets: place-tile reset-assert
	scripts/check_targets.sh tmc_tile

clean:
	rm -rf build/*
