# ============================================================================
# place_report.tcl : timing and size of a placed database
# ============================================================================

set design  $::env(DESIGN)
set stage   $::env(STAGE)
set out     $::env(OUT)
set reports $out/reports
file mkdir $reports

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/parasitics.tcl
estimate_parasitics -placement

# Size
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set taps  0
set flops 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type ne "CORE" && $type ne "CORE_WELLTAP" } { continue }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { $type eq "CORE_WELLTAP" } { incr taps ; continue }
  incr cells
  if { [$master isSequential] } { incr flops }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# Summary
set summary [open $reports/$stage.txt w]
puts $summary [format "%-30s %s" "stage" $stage]
puts $summary [format "%-30s %d" "cells, taps excluded" $cells]
puts $summary [format "%-30s %d" "sequential cells" $flops]
puts $summary [format "%-30s %d" "tap cells" $taps]
puts $summary [format "%-30s %.1f um2" "cell area, taps included" $area]
puts $summary [format "%-30s %.1f um2" "core area" $core_area]
puts $summary [format "%-30s %.1f %%" "utilization" [expr { 100 * $area / $core_area }]]
puts $summary [format "%-30s %.1f ps" "worst setup slack, slow" [worst_slack -max]]
puts $summary [format "%-30s %.1f ps" "total negative slack, slow" [total_negative_slack -max]]
puts $summary ""
puts $summary [format "%9s  %-44s  %s" "slack ps" "startpoint" "endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  puts $summary [format "%9.1f  %-44s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.paths.txt

# Netlist and DEF
if { [info exists ::env(WRITE)] && $::env(WRITE) } {
  write_verilog $out/$design.v
  write_def $out/$design.def
}
