# ============================================================================
# views.tcl : timing view of a hardened block at one corner
# ============================================================================

# One corner a run: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the level above.
set design $::env(DESIGN)
set corner $::env(CORNER_NAME)
set out    $::env(OUT)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

# The budgets' reference register is chosen by its clock arrival when the
# constraints are read, so the wires are read first, and once more after
# the constraints for the loads that they set: read before the wires, the
# designed tree's reference lay 200 ps from the mean (run record "Top, a
# clock tree of its own").
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Slack at this corner, with the extracted wires
set report [open $out/timing_$corner.txt w]
puts $report [format "%-24s %8.1f ps" "worst setup slack" [worst_slack -max]]
puts $report [format "%-24s %8.1f ps" "worst hold slack" [worst_slack -min]]
puts $report [format "%-24s %8.1f ps" "total negative setup" [total_negative_slack -max]]
close $report
report_checks -path_delay min_max -group_path_count 5 -digits 1 > $out/timing_${corner}_paths.txt

# Mean clock arrival at the block's registers, late and early, derates
# included as the view has them, for the tree of the level above to
# balance against
if { [llength [get_clocks -quiet clk]] } {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set late [expr { $late + [get_property $pin arrival_max_rise] }]
    set early [expr { $early + [get_property $pin arrival_min_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "views: no registers on clk"
  }
  set file [open $out/${design}_clock_$corner.txt w]
  puts $file [format "%.1f %.1f" [expr { $late / $count }] [expr { $early / $count }]]
  close $file
}

# The view carries the tree's latency in its arcs, so no source latency
# may be counted twice.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if { [info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF) } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Corridors that the block keeps free on one layer are opened in the
  # abstract, which otherwise blocks every layer the block uses whole.
  if { [info exists ::env(OPEN_CORRIDORS)] && $::env(OPEN_CORRIDORS) ne "" } {
    lassign $::env(OPEN_CORRIDORS) layer
    set spans [lrange $::env(OPEN_CORRIDORS) 1 end]
    set file [open $out/$design.lef]
    set text [read $file]
    close $file
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set w [expr {double([$die xMax]) / $dbu}]
    set h [expr {double([$die yMax]) / $dbu}]
    set whole [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n" $layer $w $h]
    if { [string first $whole $text] < 0 } {
      error "views: no whole-block $layer obstruction in $design.lef"
    }
    set rects [format "    LAYER %s ;\n" $layer]
    set bottom 0.0
    foreach {low high} $spans {
      append rects [format "     RECT  0 %g %g %g ;\n" $bottom $w $low]
      set bottom $high
    }
    append rects [format "     RECT  0 %g %g %g ;\n" $bottom $w $h]
    set text [string map [list $whole $rects] $text]
    set file [open $out/$design.lef w]
    puts -nonewline $file $text
    close $file
  }
}
