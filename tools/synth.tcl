# ============================================================================
# synth.tcl : gatesyn script for the tile and the top
# ============================================================================

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set reports $out/reports
file mkdir $out $reports

# Libraries
# The first file sets the units, and macros' views come last.
set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
set_dont_use [setting SYNTH_DONT_USE]

# Registers
# Every register of the RTL keeps its cell, name and polarity, so that the
# scan chains, the equivalence check and the sign-off register checks all
# see the registers the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set rtl_args {}
foreach dir [setting SYNTH_INCLUDE] { lappend rtl_args -include $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend rtl_args -blackbox $module }
read_rtl -top $top {*}$rtl_args {*}[setting SYNTH_RTL]

# Modules stay grouped for the cell count, with logic optimised across them.
set_keep_hierarchy -all -across

# The SDC may source the sign-off helpers.
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Registers kept off the scan chains: the first stage of every level
# synchronizer, and both flops of every reset synchronizer, which have an
# asynchronous reset and no scan twin.
set unscanned [open $out/$top.unscanned.txt w]
foreach { module registers } { tmc_sync meta tmc_reset_sync {meta sync_rst_n} } {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $module"] {
    foreach register $registers {
      puts $unscanned "[string map {/ .} [get_full_name $cell]].$register"
    }
  }
}
close $unscanned

# Instantiated clock gates stay, the always-enabled ones too.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if { [llength $gates] } { set_dont_touch $gates }

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Results
write_netlist -flat $out/$top.v
write_register_record -flat $out/$top.registers.tsv
report_results              > $reports/results.txt
report_cell_usage           > $reports/cells_by_module.txt
report_cell_usage -flat     > $reports/cells.txt
report_estimate             > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/worst_ends.txt
report_checks               > $reports/worst_path.txt
report_wns -digits 1        > $reports/wns.txt

# Threshold voltage shares
# SLVT is held to 32 % of the cells as a target, for leakage.
set counts {L 0 R 0 SL 0}
set total 0
foreach cell [get_cells *] {
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt] } {
    dict incr counts $vt
    incr total
  }
}
set shares [open $reports/vt_shares.txt w]
foreach { vt name } {L LVT R RVT SL SLVT} {
  puts $shares [format "%-5s %7d %6.1f %%" $name [dict get $counts $vt] [expr { 100.0 * [dict get $counts $vt] / max(1, $total) }]]
}
close $shares
if { [dict get $counts SL] > 0.32 * $total } {
  puts "Warning: SLVT holds [dict get $counts SL] of $total cells, over the 32 % target"
}
