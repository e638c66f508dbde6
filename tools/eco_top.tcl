# ============================================================================
# eco_top.tcl : routed top, SRAM clocks and timing repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
source $::env(SUPPLY_RC_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clocks onto the register tree
# ----------------------------------------------------------------------------
# The tree balances each tile's clock pin against the tile's own insertion
# delay, so the tile's leaf net runs about 250 ps ahead of the registers,
# and an SRAM on it launches its read data too early for the tile's window
# register (hold missed by 60 ps). Each SRAM moves to the leaf net of the
# nearest top register, which is clocked with the tile's own registers.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend registers [list {*}[centre [$inst getBBox]] [$clock_pin getNet]]
}

global_route -start_incremental
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set best ""
  set least 1e18
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $net
    }
  }
  set old [$pin getNet]
  $pin disconnect
  $pin connect $best
  lappend moved $old $best
  puts [format "eco: %s clock from %s to %s, %.1f um away" [$inst getName] [$old getName] \
    [$best getName] [expr {$least / double([$block getDbUnitsPerMicron])}]]
}
foreach net [lsort -unique $moved] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route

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
