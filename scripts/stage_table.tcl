# ============================================================================
# stage_table.tcl : worst setup path of each pipeline stage
# ============================================================================

set level $::env(LEVEL)
set out   $::env(OUT)

# ----------------------------------------------------------------------------
# Stages of the track path
# ----------------------------------------------------------------------------

# Cycle, stage, kind of endpoint and name patterns. A register stage ends at
# the data pins of the registers it names, a pin stage at pins of the tiles
# or SRAMs, a port stage at the level's output ports. The cycle is the one
# at whose end the endpoint takes the value.
set stages(tmc_tile) {
  1  "track input register, SRAM address register" register
     {u_trk_in.valid_q* u_trk_in.sof* u_trk_in.curv* u_trk_in.pt* u_trk_in.phi* u_trk_in.eta*
      u_trk_in.z0* u_trk_in.tq* u_trk_in.index* u_win_if.win_*}
  2  "SRAM address and control on the pins" port
     {win_ce win_we win_addr* win_wdata*}
  2  "SRAM read, track held, entry and pT update registers" register
     {u_trk_in.p_* u_win_if.read_done* u_cand_buf.g_bank*stored_entry* u_iso.up_*}
  3  "window register, pT map" register
     {u_win_if.window* u_prop.s4_* u_iso.g_bank*stored*}
  4  "propagation products" register
     {u_prop.s5_*}
  5  "prediction registers" register
     {u_prop.pred_* u_prop.out_*}
  6  "stub comparison against the active bank" register
     {u_match.*}
  7  "score terms" register
     {u_score.s8_*}
  8  "best stub per station" register
     {u_score.best* u_score.term* u_score.out_*}
  9  "quality, candidate write, ownership update" register
     {u_resolve.g_owner* u_resolve.owned* u_resolve.alive* u_cand_buf.g_bank*stored_quality*}
  33 "slot export register" register
     {u_resolve.dup_owned* u_resolve.export_*}
  34 "previous lane's export compared, cancel registers" register
     {u_dedup.cancel_*}
  35 "cancel register" register
     {u_resolve.cancel*}
  36 "cancels applied, survivor count register" register
     {u_resolve.cand_count* u_cand_buf.remaining* u_cand_buf.read_bank*}
  37 "survivor count on the pins" port
     {cand_count*}
  37 "readout, first survivor picked" register
     {u_cand_buf.p1_*}
  38 "readout, candidate entry read" register
     {u_cand_buf.p2_* u_cand_buf.read_col* u_cand_buf.read_row*}
  39 "first-slot register, isolation column sums" register
     {u_cand_buf.first* u_cand_buf.reading* u_cand_buf.out_slot* u_cand_buf.p3_* u_iso.held_*}
  40 "isolation sum, muon word into the output register" register
     {u_cand_buf.word_q* u_cand_buf.cand_valid*}
  41 "muon word on the pins" port
     {cand_valid cand_data*}
}

set stages(tmc_top) {
  0  "lane port register" register
     {u_lane_in.tile_trk_data* u_lane_in.valid_port* u_lane_in.take* u_lane_in.tile_xing_sof*}
  1  "track words to the tile pins" pin
     {u_tile_*/trk_valid u_tile_*/trk_data* u_tile_*/xing_sof}
  2  "SRAM address and control from the tiles" pin
     {u_ram_*/ce_in u_ram_*/we_in u_ram_*/addr_in* u_ram_*/wd_in*}
  3  "SRAM read data to the tile pins" pin
     {u_tile_*/win_rdata*}
  34 "slot export to the next lane's tile" pin
     {u_tile_*/dup_prev_owned* u_tile_*/dup_prev_id* u_tile_*/dup_prev_quality*}
  35 "cancels to the previous lane's tile" pin
     {u_tile_*/dup_cancel*}
  37 "survivor count registers" register
     {u_mu_out.count*}
  38 "prefix sum, first-slot register" register
     {u_mu_out.cand_first*}
  39 "first slots to the tile pins" pin
     {u_tile_*/cand_first*}
  41 "row OR and lane number" register
     {u_mu_row_*.row_*}
  42 "OR of the rows, muon output register" register
     {u_mu_out.mu_*}
  43 "muon port" port
     {mu_valid mu_data*}
}

if { ![info exists stages($level)] } {
  error "stage_table: no stages for level '$level'"
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "stage_table: input $file is missing or empty"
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

with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "stage_table: unreadable annotation report:\n$annotation"
}

# ----------------------------------------------------------------------------
# Worst path into each stage
# ----------------------------------------------------------------------------

proc endpoints {kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch $kind {
      register {
        foreach cell [get_cells -quiet $pattern] {
          foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if { [get_property $pin lib_pin_name] eq "D" } { lappend found $pin }
          }
        }
      }
      pin  { lappend found {*}[get_pins -quiet $pattern] }
      port { lappend found {*}[get_ports -quiet $pattern] }
      default { error "stage_table: unknown endpoint kind '$kind'" }
    }
  }
  return $found
}

set rows {}
foreach {cycle stage kind patterns} $stages($level) {
  set pins [endpoints $kind $patterns]
  if { ![llength $pins] } {
    error "stage_table: no endpoint of stage '$stage' matches $patterns"
  }
  set path [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
  if { [llength $path] != 1 } {
    error "stage_table: no constrained path into stage '$stage' ([llength $pins] endpoints)"
  }
  lappend rows [list $cycle $stage \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] \
    [format %.1f [get_property $path arrival]] \
    [format %.1f [get_property $path required]] \
    [format %.1f [get_property $path slack]] \
    [llength $pins]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set heads {Cycle Stage Start End Arrival Required Slack}
set widths {}
foreach head $heads { lappend widths [string length $head] }
set cells {}
foreach row $rows {
  lassign $row cycle stage start end arrival required slack
  set line [list $cycle $stage "``$start``" "``$end``" $arrival $required $slack]
  lappend cells $line
  set index 0
  foreach value $line {
    lset widths $index [expr { max([lindex $widths $index], [string length $value]) }]
    incr index
  }
}

proc table_line {widths values} {
  set parts {}
  foreach width $widths value $values { lappend parts [format "%-*s" $width $value] }
  return [string trimright [join $parts "  "]]
}

set rule {}
foreach width $widths { lappend rule [string repeat = $width] }

set file [open $out w]
puts $file [table_line $widths $rule]
puts $file [table_line $widths $heads]
puts $file [table_line $widths $rule]
foreach line $cells { puts $file [table_line $widths $line] }
puts $file [table_line $widths $rule]
puts $file ""
puts $file [format "Worst setup slack of the level: %.1f ps. Drivers without parasitics: %d." \
  [worst_slack -max] $unannotated]
close $file

foreach row $rows {
  lassign $row cycle stage start end arrival required slack count
  puts [format "stage_table: %-3s %-52s %5d ends  %9s ps" $cycle $stage $count $slack]
}
