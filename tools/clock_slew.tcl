# ============================================================================
# clock_slew.tcl : sharpen slow register clock edges after the repair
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

set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_PS)
set buffer_cell $::env(CLOCK_SLEW_BUFFER)

# ----------------------------------------------------------------------------
# Clock pins over the limit
# ----------------------------------------------------------------------------
# The routed repair hangs each SRAM's clock pin on the leaf net of the
# nearest top register, up to 50 um away, and the sign-off clock check
# holds every register clock pin to the limit at the typical corner.
proc slow_clock_nets {limit} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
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
# Buffers on the slow nets
# ----------------------------------------------------------------------------
# An SRAM's clock pin on a slow net gets a buffer of its own, so the leaf
# drives its registers as the tree built it and the SRAM's clock comes a
# buffer later, which only adds to the read data's hold margin. A slow net
# without an SRAM gets a strong buffer after its driver, or before all its
# loads where the driver is kept as built (a balance delay cell).
if {[llength $nets]} {
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set driver [$net getFirstOutput]
    puts [format "clock_slew: %s, %d pins, driven by %s (%s), macro pins: %s" [$net getName] \
      [llength [$net getITerms]] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $macro_pins]
    if {[llength $macro_pins]} {
      insert_buffer -load_pins [get_pins $macro_pins] -buffer_cell $buffer_cell -buffer_name clock_slew \
        -net_name clock_slew
    } elseif {[[$driver getInst] isDoNotTouch]} {
      set load_pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      insert_buffer -load_pins [get_pins $load_pins] -buffer_cell $buffer_cell -buffer_name clock_slew \
        -net_name clock_slew
    } else {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name clock_slew -net_name clock_slew
    }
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
