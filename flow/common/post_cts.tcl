# ============================================================================
# post_cts.tcl : constraints again behind the tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which the SDC finds only
# once the tree exists. The stock stage no longer knows SDC_FILE, so the
# path comes under a name of our own. The budgets' reference register is
# chosen by its clock arrival when the constraints are read, so they are
# read once the wires are estimated, and the wires estimated once more for
# the loads that the constraints set: read before the wires, the designed
# tree's reference lay 200 ps from the mean (run record "Top, a clock tree
# of its own").
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
