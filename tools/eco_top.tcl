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
# Setup margin where flat timing reads later budgets. Flat timing counts
# the port budgets from a register nearest the mean of all registers, the
# tiles' included, which at SS lies ECO_SETUP_MARGIN_PS after the top's
# own reference; in this session only, the clock pins of the lane and stub
# port registers and of the tiles take that much more setup uncertainty.
set eco_margin_pins [get_pins u_tile_*/clk]
foreach cell [get_cells -quiet {u_lane_in.* u_stub_rx.*}] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin]} {
    lappend eco_margin_pins {*}$pin
  }
}
if {[llength $eco_margin_pins] < 12} {
  error "eco_top: found [llength $eco_margin_pins] clock pins for the setup margin"
}
set eco_margin $::env(ECO_SETUP_MARGIN_PS)
puts "eco_top: [llength $eco_margin_pins] clock pins with $eco_margin ps more setup uncertainty in this session"
set_clock_uncertainty -setup [expr {30 + $eco_margin}] $eco_margin_pins
repair_routed_timing -rounds 4 -all_gains -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# A second pass with margins on both sides, for the few port registers left
# a few ps short of hold at the fast corner and the setup ends within a ps
repair_routed_timing -rounds 2 -all_gains -hold_margin 10 -setup_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
unset_clock_uncertainty -setup $eco_margin_pins
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
