# ============================================================================
# post_floorplan.tcl : scan swap, then the constraints read again
# ============================================================================

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The swap makes each flop anew under its old name, and the timer drops the
# exceptions that named the old instances: without this read, placement
# timed the register port's crossings in 0.8 ps, missed them by 500 ps and
# buffered their nets for it (run top-5).
read_sdc $::env(FLOW_SDC)
