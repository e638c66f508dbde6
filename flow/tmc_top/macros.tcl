# ============================================================================
# macros.tcl : tiles, SRAMs and the PLL keep-out
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::floorplan {

  # ==========================================================================
  # Tiles and SRAMs
  # ==========================================================================

  # place_macro moves each macro by a few nm so that its pins sit on the
  # routing tracks, mirrored copies included.
  dict for {lane macros} $lanes {
    lassign [tile_place $lane] x y orient
    place_macro -macro_name [[dict get $macros tile] getName] -location [list $x $y] \
      -orientation $orient
    lassign [sram_place $lane] x y orient
    place_macro -macro_name [[dict get $macros ram] getName] -location [list $x $y] \
      -orientation $orient
  }

  # Halos keep cells off the macro edges and out of the pin gaps.
  set halo_dbu [expr {round($halo * $dbu)}]
  dict for {lane macros} $lanes {
    foreach inst [dict values $macros] {
      odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
  }

  # ==========================================================================
  # PLL keep-out
  # ==========================================================================

  # No cells, and no wires on the signal layers (the supply mesh above the
  # top signal layer may cross it).
  set keepout_dbu [expr {round($keepout * $dbu)}]
  odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
  set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" &&
        [$layer getRoutingLevel] <= [$top_signal getRoutingLevel]} {
      odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
    }
  }

  # Rows give way to the keep-out, or taps would land in it.
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} {
      continue
    }
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set skip [expr {int(ceil(double($keepout_dbu - $x) / $spacing))}]
    set count [expr {[$row getSiteCount] - $skip}]
    set name [$row getName]
    set site_of_row [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site_of_row [expr {$x + $skip * $spacing}] $y \
        $orient $direction $count $spacing
    }
  }

  # ==========================================================================
  # Report
  # ==========================================================================

  puts "floorplan: lane  tile                           SRAM"
  foreach lane [lsort -integer [dict keys $lanes]] {
    set macros [dict get $lanes $lane]
    set line [format "floorplan: %4d " $lane]
    foreach kind {tile ram} {
      set inst [dict get $macros $kind]
      set box [$inst getBBox]
      append line [format " (%8.3f %8.3f) %-2s %-6s" [um [$box xMin]] [um [$box yMin]] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
    puts $line
  }
}
