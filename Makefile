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
        scan-shift-tile scan-shift-top reset-x reset-assert flat-timing ir-sum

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

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------
# The project's own checks run after the command, whatever its verdict, and
# the target fails if any of them failed.
signoff: views
	@status=0; \
	 $(SIGNOFF) run signoff/tmc_tile.toml --out $(SIGNOFF_OUT)/tmc_tile || status=1; \
	 $(SIGNOFF) run signoff/tmc_top.toml --out $(SIGNOFF_OUT)/tmc_top || status=1; \
	 $(MAKE) -k scan-shift-tile scan-shift-top reset-x reset-assert flat-timing ir-sum || status=1; \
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
