# ============================================================================
# final_report.tcl : final database, DEF, netlist and SPEF of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(SUPPLY_RC_TCL)
set_propagated_clock [all_clocks]
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# The routed layout may keep a few router violations (run record top-5).
# The parasitics are written all the same, so that the views and sign-off
# can be made, and sign-off's routing and DRC checks report the faults.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(RESULTS_DIR)/6_final.spef
report_cell_usage
