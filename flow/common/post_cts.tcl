# ============================================================================
# post_cts.tcl : constraints again behind the tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree exists. The stock stage no longer knows SDC_FILE, so the
# path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
