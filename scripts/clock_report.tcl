# ============================================================================
# clock_report.tcl : clock insertion delay and skew of a database
# ============================================================================

set out $::env(OUT)

foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "clock_report: input $file is missing or empty"
  }
}

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The port budgets' reference register is chosen by its clock arrival when
# the constraints are read, so they are read again once the wires are
# known, and the parasitics once more for the loads that they set.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Insertion delay is the tree's own, so the derates of the constraints,
# which model variation between paths, are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock pins by group
# ----------------------------------------------------------------------------

# Registers are split from macro clock pins, whose own trees (a tile's) or
# fixed delays (an SRAM's) lie behind the pin.
proc register_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if { $master eq "tmc_tile" || [string match fakeram* $master] } { continue }
    lappend found $pin
  }
  return $found
}

# The tap above a clock pin, through leaf trees and clock gates
proc tap_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } { return "" }
    set inst [[$net getFirstOutput] getInst]
    if { [string match clk_tap_* [$inst getName]] } { return [$inst getName] }
    set next ""
    foreach candidate [$inst getITerms] {
      set mterm [$candidate getMTerm]
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
        if { $next eq "" || [$mterm getName] eq "CLK" } { set next $candidate }
      }
    }
    if { $next eq "" } { return "" }
    set iterm $next
  }
  return ""
}

set groups {}
set taps {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [register_pins $name]
  lappend groups "registers on $name" $pins
  if { $name ne "clk" } { continue }
  foreach pin $pins {
    set tap [tap_of $pin]
    if { $tap ne "" } { dict lappend taps $tap $pin }
  }
}

# With the designed tree, the lane and stub port registers are reported
# apart (their taps lead the others), and each tap as a group of its own.
if { [dict size $taps] } {
  set lane {}
  set stub {}
  set other {}
  dict for {tap pins} $taps {
    if { [string match clk_tap_band_* $tap] } {
      lappend lane {*}$pins
    } elseif { [string match clk_tap_port_* $tap] } {
      lappend stub {*}$pins
    } else {
      lappend other {*}$pins
    }
  }
  lappend groups "lane port registers" $lane "stub port registers" $stub "other registers on clk" $other
}
set tiles [get_pins -quiet u_tile_*/clk]
set rams  [get_pins -quiet u_ram_*/clk]
if { [llength $tiles] } { lappend groups "tile clock pins" $tiles }
if { [llength $rams] } { lappend groups "SRAM clock pins" $rams }
dict for {tap pins} $taps {
  lappend groups [string range $tap 8 end] $pins
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each pin
# ----------------------------------------------------------------------------

set report [open $out w]
puts $report [format "%-22s %s" "design" [[ord::get_db_block] getName]]
puts $report [format "%-22s %s" "corner" $::env(CORNER)]
puts $report [format "%-22s %s" "database" $::env(ODB)]
puts $report ""
puts $report [format "%-32s %6s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps"]

foreach {group pins} $groups {
  if { ![llength $pins] } {
    error "clock_report: no pins in group '$group'"
  }
  set low  {}
  set high {}
  set sum  0.0
  set worst_pin {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    if { $low eq "" || $arrival < $low } { set low $arrival }
    if { $high eq "" || $arrival > $high } { set high $arrival ; set worst_pin [get_full_name $pin] }
    set sum [expr { $sum + $arrival }]
  }
  puts $report [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] \
    $low [expr { $sum / [llength $pins] }] $high [expr { $high - $low }]]
}

puts $report ""
puts $report "Skew is the spread of the arrivals in the group, without derates or uncertainty."
close $report
