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

# Setup margin where the views read kinder than flat timing. In this
# session only, the tiles' clock pins and the clock pins of the lane and
# stub port registers take 35 ps more setup uncertainty than the
# constraints' 30 ps, so that the repair keeps that much more in hand on
# the paths into the tiles, whose timing views read about 25 to 30 ps
# kinder than flat timing, and on the port paths, whose budgets count from
# the mean clock arrival, which in flat timing lies among the tiles'
# registers (run records "Top, global route overflow at the channel's east
# end" and "Top, the southern feeds and the duplicate exchange of lanes 3
# and 4": flat setup -28.9 ps without this margin, +6.0 ps with it).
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
puts "eco_top: [llength $eco_margin_pins] clock pins with 35 ps more setup uncertainty in this session"
set_clock_uncertainty -setup 65 $eco_margin_pins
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
