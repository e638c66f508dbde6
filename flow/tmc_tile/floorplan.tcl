# ============================================================================
# floorplan.tcl : lane tile die and core size from the netlist
# ============================================================================
#
# Size derivation
#
#   A_syn    synthesized cell area, summed over the netlist below
#   A_scan   area the scan swap adds (each DFFHQNxN becomes SDFHxN, +0.073
#            um2 at x1), counted here because the swap runs after sizing
#   A_core   (A_syn + A_scan) / 0.60, for 60 % utilization before the taps,
#            the clock tree and repair buffers
#   H_core   at least 84 um (fakeram_256x128) plus 3 um above and below, so
#            that the SRAM standing beside the tile faces only tile pins, and
#            at least sqrt(A_core), so that a large netlist grows the tile in
#            both directions
#   W_core   A_core / H_core, but at least the north edge's pins at two M5
#            tracks each (0.096 um) plus 2 um at each corner
#   die      core plus 1.08 um on every side, widened to a die size of
#            0.024 um past a multiple of 0.048 um so that the M4 and M5
#            tracks lie alike from both edges and a mirrored tile keeps its
#            pins on the top's tracks
#
# Rows of 0.27 um and sites of 0.054 um round the core up.
#
# The derivation fixed the outline at the RTL freeze (core 83.538 x 90.180
# um), and the outline stays frozen since: the core below is the frozen one,
# and the derivation is only reported with the utilization that the
# netlist gives in it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set target_utilization 0.60
set sram_height        84.0
set sram_margin        3.0
set core_margin        1.08
set pin_pitch          0.096
set corner_keepout     2.0

# Cell areas
proc master_area { master } {
  expr { double([$master getWidth]) * [$master getHeight] }
}

set area_synth 0.0
set area_scan  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area_synth [expr { $area_synth + [master_area $master] }]
  if { [regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name] } {
    set twin [$db findMaster $twin_name]
    if { $twin ne "NULL" } {
      set area_scan [expr { $area_scan + [master_area $twin] - [master_area $master] }]
    }
  }
}
set area_synth [expr { $area_synth / $dbu / $dbu }]
set area_scan  [expr { $area_scan / $dbu / $dbu }]
set area_core  [expr { ($area_synth + $area_scan) / $target_utilization }]

# Pins of the north edge's interfaces
set north_pins 0
foreach bterm [$block getBTerms] {
  if { [regexp {^(trk_|xing_sof|par_|stb_|cand_|dup_)} [$bterm getName]] } {
    incr north_pins
  }
}

# Frozen core
set frozen_width  83.538
set frozen_height 90.180

# Core
set site NULL
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

set derived_height [expr { max($sram_height + 2 * $sram_margin, sqrt($area_core)) }]
set derived_height [expr { ceil($derived_height / $row_height) * $row_height }]
set derived_width  [expr { max($area_core / $derived_height, $north_pins * $pin_pitch + 2 * $corner_keepout) }]
set derived_width  [expr { ceil($derived_width / $site_width) * $site_width }]
set height $frozen_height
set width  $frozen_width

# Die on the track grid
proc track_size { length } {
  set steps [expr { ceil(($length - 0.024) / 0.048) }]
  return [format %.3f [expr { $steps * 0.048 + 0.024 }]]
}
set die_width  [track_size [expr { $width + 2 * $core_margin }]]
set die_height [track_size [expr { $height + 2 * $core_margin }]]
set core_x     [expr { floor(($die_width - $width) / 2 / $site_width) * $site_width }]
set core_y     [expr { floor(($die_height - $height) / 2 / $row_height) * $row_height }]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr { $core_x + $width }] [expr { $core_y + $height }]]

puts [format "floorplan: synthesized area %.1f um2, scan adds %.1f um2, core %.1f um2 at %.0f %%" \
  $area_synth $area_scan $area_core [expr { 100 * $target_utilization }]]
puts [format "floorplan: %d pins of the edge interfaces; derived core %.3f x %.3f um" \
  $north_pins $derived_width $derived_height]
puts [format "floorplan: frozen core %.3f x %.3f um, die %s x %s um, utilization %.1f %%" \
  $width $height $die_width $die_height [expr { 100 * ($area_synth + $area_scan) / ($width * $height) }]]
