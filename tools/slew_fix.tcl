# ============================================================================
# slew_fix.tcl : strong buffers on the nets the routed repair left over limits
# ============================================================================
# The design is read at the slow corner alone, with the views' SDC. The
# routed repair leaves a few nets over their library's slew or load limit
# there, where a driver was sized for a shorter wire than the one it got:
# on run top-8 the fork inverter of one of the southern broadcast stages'
# feeds, whose next repeater stands at the foot of the drop over tile 4,
# and two repeater pairs along the north band. Each such net gets a strong
# buffer at its driver, as clock_slew.tcl does for clock nets, and a net
# still over a limit then gets one halfway to its farthest load. The stage
# stops if it finds more nets than a final touch-up should change, or any
# net still over a limit after the two rounds.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(SLEW_FIX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SUPPLY_RC_TCL)

set buffer_cell $::env(SLEW_FIX_BUFFER)
set limit       $::env(SLEW_FIX_LIMIT)

# ----------------------------------------------------------------------------
# Nets over a limit
# ----------------------------------------------------------------------------
# Read from the timer's own report of slew and capacitance violators: each
# line that ends in VIOLATED names a pin, and a pin that the design does
# not have stops the stage.
proc nets_over_limits {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
  set_propagated_clock [all_clocks]
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  set pins 0
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)} $line -> name]} {
      error "slew_fix: unparsed line '$line'"
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        error "slew_fix: no pin or port $name in the line '$line'"
      }
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL"} {
      error "slew_fix: $name has no net"
    }
    incr pins
    puts "slew_fix: over a limit: $line"
    lappend nets $net
  }
  set nets [lsort -unique $nets]
  puts [format "slew_fix: %d pins over a slew or load limit at the slow corner, on %d nets" \
    $pins [llength $nets]]
  return $nets
}

# Two rounds: a buffer at each driver first, then, on a net still over a
# limit, one halfway between the driver and its farthest load.
proc far_point {net driver} {
  set origin [[$driver getInst] getOrigin]
  lassign $origin x0 y0
  set far $origin
  set distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getOrigin] x y
    set d [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$d > $distance} {
      set distance $d
      set far [list $x $y]
    }
  }
  return [list [expr {($x0 + [lindex $far 0]) / 2}] [expr {($y0 + [lindex $far 1]) / 2}]]
}

set nets [nets_over_limits]
if {[llength $nets] > $limit} {
  error "slew_fix: [llength $nets] nets over a limit, more than the $limit this stage is for"
}
foreach round {1 2} {
  if {![llength $nets]} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    if {[$net getSigType] eq "CLOCK"} {
      error "slew_fix: [$net getName] is a clock net, which clock_slew.tcl and the tree are for"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "slew_fix: [$net getName] has no driver"
    }
    set place [expr {$round == 1 ? [[$driver getInst] getOrigin] : [far_point $net $driver]}]
    puts [format "slew_fix: round %d, %s, %d pins, driven by %s (%s)" $round [$net getName] \
      [llength [$net getITerms]] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name slew_fix \
      -net_name slew_fix
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal] && [string match slew_fix* [[$load getInst] getName]]} {
        [$load getInst] setLocation {*}$place
      }
    }
    foreach touched [list $net [$driver getNet]] {
      if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  check_placement
  set nets [nets_over_limits]
}
if {[llength $nets]} {
  error "slew_fix: [llength $nets] nets still over a limit after two rounds"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
