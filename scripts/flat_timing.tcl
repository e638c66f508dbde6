# ============================================================================
# flat_timing.tcl : both levels timed flat at one corner
# ============================================================================

set top     $::env(FLAT_TOP)
set report  $::env(REPORT)
set tiles   $::env(TILE_PATHS)

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc figure {label value {unit ""}} {
  note [string trimright [format "%-28s %10s %s" $label $value $unit]]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $top

# Both levels have their clock trees, so the SDC takes its port budgets
# against the mean arrival of the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics, top nets first, then each tile copy by its path
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach path $tiles { read_spef -path $path $::env(TILE_SPEF) }

# The port budgets' reference register is chosen by its clock arrival when
# the constraints are read, so they are read again once the wires are
# known, and the parasitics once more for the loads that they set.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach path $tiles { read_spef -path $path $::env(TILE_SPEF) }

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable annotation report:\n$annotation"
}

# A driver with no load (the unused CON of an adder cell, an unused input
# port) has no wire, so the SPEF does not list it. A tie cell's net can be
# left out too (seen with estimated wires), and its constant is not timed.
set loadless {}
set ties {}
set missing {}
set listed [string range $annotation 0 [string first "partially unannotated" $annotation]]
foreach line [split $listed \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$pin net]
  set cell [$pin instance]
  if {$net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1
                          && ![llength [get_ports -quiet -of_objects $net]])} {
    lappend loadless $name
  } elseif {$cell ne "NULL" && [string match TIE* [get_property $cell ref_name]]} {
    lappend ties $name
  } else {
    lappend missing $name
  }
}

# ----------------------------------------------------------------------------
# Slack and failing endpoints
# ----------------------------------------------------------------------------

close [open $report w]
figure "design"                  $top
figure "mode"                    $::env(MODE)
figure "corner"                  $::env(CORNER)
figure "setup WNS"               [format %.1f [worst_slack -max]] ps
figure "setup TNS"               [format %.1f [total_negative_slack -max]] ps
figure "setup failing endpoints" [sta::endpoint_violation_count max]
figure "hold WNS"                [format %.1f [worst_slack -min]] ps
figure "hold TNS"                [format %.1f [total_negative_slack -min]] ps
figure "hold failing endpoints"  [sta::endpoint_violation_count min]
figure "unannotated drivers"     $unannotated
figure "partially annotated"     $partial
figure "unannotated, no load"    [llength $loadless]
figure "unannotated, tie cell"   [llength $ties]
figure "unannotated, unexplained" [expr {[llength $missing] + $partial}]
foreach name [lrange $missing 0 99] { note "  unannotated: $name" }
if {[llength $missing] > 100} { note "  and [expr {[llength $missing] - 100}] more" }

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set style {-group_path_count 5 -digits 1 -format full_clock_expanded}
note "\nWorst setup paths"
report_checks -path_delay max {*}$style >> $report
note "\nWorst hold paths"
report_checks -path_delay min {*}$style >> $report

# ----------------------------------------------------------------------------
# Tile boundary
# ----------------------------------------------------------------------------

# The stand-in, a tile alone, has its ports where the top has tile pins.
if {$::env(BOUNDARY)} {
  if {[llength $tiles]} {
    set pins {}
    foreach path $tiles { lappend pins {*}[get_pins $path/*] }
  } else {
    set pins [get_ports *]
  }

  set into_tile {}
  set out_of_tile {}
  set from_sram {}
  set to_sram {}
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    switch -glob -- $port {
      clk - scan_en {}
      win_rdata*    { lappend from_sram $pin }
      win_*         { lappend to_sram $pin }
      default {
        if {[get_property $pin direction] eq "input"} {
          lappend into_tile $pin
        } else {
          lappend out_of_tile $pin
        }
      }
    }
  }

  foreach {title through} [list \
      "top register to tile input"  $into_tile \
      "tile output to top register" $out_of_tile \
      "SRAM to tile input"          $from_sram \
      "tile output to SRAM"         $to_sram] {
    if {![llength $through]} { error "no tile pins for $title" }
    note "\nBoundary, $title, setup"
    report_checks -path_delay max -through $through -digits 1 -format full_clock_expanded >> $report
    note "\nBoundary, $title, hold"
    report_checks -path_delay min -through $through -digits 1 -format full_clock_expanded >> $report
  }
}

note "\nend of report"
