# ============================================================================
# clock_slew.tcl : sharpen slow clock edges left by the routed repair
# ============================================================================

# The design is read at the typical corner alone, with the views' SDC,
# whose port drivers name no slow library.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(CLOCK_SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SUPPLY_RC_TCL)

set limit $::env(CLOCK_SLEW_PS)
set buffer_cell $::env(CLOCK_SLEW_BUFFER)

# ----------------------------------------------------------------------------
# Clock pins over the limit
# ----------------------------------------------------------------------------
# The routed repair delays late registers' clocks through cells that were
# not sized for a clock edge, and the sign-off clock check holds every
# register clock pin to the limit at the typical corner.
proc slow_clock_nets {limit} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set_propagated_clock [all_clocks]
  set nets {}
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set nets [lsort -unique $nets]
  puts [format "clock_slew: worst register clock slew %.1f ps, %d nets over %.0f ps" $worst \
    [llength $nets] $limit]
  return $nets
}

set nets [slow_clock_nets $limit]

# ----------------------------------------------------------------------------
# A strong buffer after each slow net's driver
# ----------------------------------------------------------------------------
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    set driver [$net getFirstOutput]
    puts [format "clock_slew: %s, %d pins, driven by %s (%s)" [$net getName] [llength [$net getITerms]] \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name clock_slew -net_name clock_slew
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  check_placement
  slow_clock_nets $limit
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
