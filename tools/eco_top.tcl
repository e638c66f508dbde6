# ============================================================================
# eco_top.tcl : routed top, timing repair on extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
source $::env(SUPPLY_RC_TCL)

# The SRAM clock pins keep the delayed drivers that the clock tree stage
# gave them.

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 4 -all_gains -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# A second pass with margins on both sides, for the few port registers left
# a few ps short of hold at the fast corner and the setup ends within a ps
repair_routed_timing -rounds 2 -all_gains -hold_margin 10 -setup_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
