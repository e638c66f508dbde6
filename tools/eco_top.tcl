# ============================================================================
# eco_top.tcl : routed top, timing repair on extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SUPPLY_RC_TCL)

# The SRAM clock pins keep the delayed drivers that the clock tree stage
# gave them.

# ----------------------------------------------------------------------------
# Constraints on the extracted wires
# ----------------------------------------------------------------------------
# The budgets' reference register is chosen by its clock arrival when the
# constraints are read. The SDC that the earlier stages wrote names the
# register chosen on the placed estimate, so the flow's own SDC is read
# here, once the wires are extracted, and the wires once more for the
# loads that it sets.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------
# No margin beyond the constraints' own: the 35 ps of setup uncertainty
# that this session once added on the tiles' and port registers' clock
# pins covered views that read kinder than flat timing while the budgets'
# reference was chosen without wires and the tiles' registers lay 23 to
# 32 ps after the top's mean (run record "Top, a clock tree of its own");
# both causes are gone.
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
