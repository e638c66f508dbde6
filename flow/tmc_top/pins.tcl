# ============================================================================
# pins.tcl : top-level pin regions by interface
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::floorplan {

  proc port_names {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    if {[llength $names] == 0} {
      error "pins: no port matches $pattern"
    }
    return $names
  }

  proc pin_region {names region} {
    set_io_pin_constraint -pin_names $names -region $region
    puts [format "pins: %4d in %s" [llength $names] $region]
  }

  proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
  }

  # ==========================================================================
  # North edge: track lanes above their tiles
  # ==========================================================================

  for {set lane 0} {$lane < 12} {incr lane} {
    set box [[dict get $lanes $lane tile] getBBox]
    set names [list "trk_valid\[$lane\]"]
    for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} {
      lappend names "trk_data\[$bit\]"
    }
    pin_region $names top:[span [um [$box xMin]] [um [$box xMax]]]
  }
  pin_region [port_names trk_sof] top:*

  # ==========================================================================
  # East edge: stub links, register port, scan and resets
  # ==========================================================================

  # The stub router stands in the east strip, beside the north row, and the
  # links enter beside it: links 2 and 3 (stations 2 and 3, the north
  # channel and the south band) from the strip's south edge up, links 0 and
  # 1 (the north band and the south channel) above them. The north
  # channel's east end, under the strip, is left to the southern stages'
  # feeds, which turn down there. The links start 5 um above the strip's
  # south edge: the stub receiver's bottom rows, where the feeds turn,
  # overflowed there by one track on several gcell edges.
  set strip_low [expr {[lindex $row_y 0] + $row_halo}]
  set link_span 40.0
  set links_low [expr {$strip_low + 5.0}]
  foreach {links low} [list {2 3} $links_low {0 1} [expr {$links_low + $link_span}]] {
    set names {}
    foreach link $links {
      for {set word [expr {2 * $link}]} {$word < 2 * $link + 2} {incr word} {
        lappend names "stb_valid\[$word\]"
        for {set bit [expr {64 * $word}]} {$bit < 64 * ($word + 1)} {incr bit} {
          lappend names "stb_data\[$bit\]"
        }
      }
    }
    pin_region $names right:[span $low [expr {$low + $link_span}]]
  }

  # Register port above the links, test and resets just below them
  set links_top [expr {$links_low + 2 * $link_span}]
  pin_region [port_names cfg_*] right:[span $links_top $die_h]
  pin_region [concat [port_names scan_*] [port_names rst_n]] \
    right:[span [expr {$strip_low - 20.0}] $strip_low]

  # ==========================================================================
  # South and west edges: muon stream and clock
  # ==========================================================================

  # The stream leaves east of the south row, below the output logic.
  pin_region [port_names mu_*] bottom:[span [expr {$south_end + $row_halo}] $die_w]

  # The core clock comes from the PLL: west edge, just above the keep-out.
  pin_region [port_names clk] left:[span [expr {$keepout + $row_halo}] \
    [expr {min($keepout + 5 * $row_halo, [lindex $row_y 1] - $row_halo)}]]

  # ==========================================================================
  # Placement
  # ==========================================================================

  # Vertical pins on the north and south edges, horizontal pins on the others
  place_pins -hor_layers [$pin_h getName] -ver_layers [$pin_v getName] \
    -min_distance 2 -min_distance_in_tracks
}
