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

set groups {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lappend groups "registers on $name" [register_pins $name]
}
set tiles [get_pins -quiet u_tile_*/clk]
set rams  [get_pins -quiet u_ram_*/clk]
if { [llength $tiles] } { lappend groups "tile clock pins" $tiles }
if { [llength $rams] } { lappend groups "SRAM clock pins" $rams }

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each pin
# ----------------------------------------------------------------------------

set report [open $out w]
puts $report [format "%-22s %s" "design" [[ord::get_db_block] getName]]
puts $report [format "%-22s %s" "corner" $::env(CORNER)]
puts $report [format "%-22s %s" "database" $::env(ODB)]
puts $report ""
puts $report [format "%-22s %6s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps"]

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
  puts $report [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] \
    $low [expr { $sum / [llength $pins] }] $high [expr { $high - $low }]]
}

puts $report ""
puts $report "Skew is the spread of the arrivals in the group, without derates or uncertainty."
close $report
