# ============================================================================
# sim.mk : scan shift and reset simulations
# ============================================================================

SIM_TOOLS        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ENV          = SIM_BUILD=$(BUILD)/scan_sim THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlists
# ----------------------------------------------------------------------------
scan-shift-tile: place-tile
	$(SIM_ENV) $(SIM_TOOLS)/run_scan_shift.sh tile

scan-shift-top: place-top
	$(SIM_ENV) $(SIM_TOOLS)/run_scan_shift.sh top

# ----------------------------------------------------------------------------
# Four-state reset of the RTL, top and lane tile alone
# ----------------------------------------------------------------------------
# Both levels run, and the target fails if either does.
reset-x:
	@$(SIM_ENV) $(SIM_TOOLS)/run_reset_x.sh top; top=$$?; \
	 $(SIM_ENV) $(SIM_TOOLS)/run_reset_x.sh tile && [ $$top -eq 0 ]
