# ============================================================================
# floorplan.tcl : die, macro slots and keep-out of tmc_top
# ============================================================================

# Every size below follows from the LEF sizes of the tile and the SRAM and
# from the settings, so a new tile abstract gives a new floorplan. The hooks
# of later steps source this file again for the same figures.

namespace eval ::floorplan {

  # ==========================================================================
  # Settings (um)
  # ==========================================================================

  variable channel    12.0   ;# between rows and between the two pairs of a row
  variable pin_gap     4.0   ;# tile to SRAM, across the SRAM pins
  variable back_gap    0.4   ;# SRAM to SRAM, back to back
  variable band_min    6.0   ;# lane port registers along the north edge
  variable band_south  8.0   ;# south band: the south row's south pins face it
  variable keepout    70.0   ;# PLL, square at the southwest corner
  variable aspect      1.6   ;# die width over height
  variable strip_min  40.0   ;# east strip of the upper rows, least width
  variable halo        1.0   ;# placement halo round every macro
  variable row_halo    2.0   ;# rows cut back from macros

  # Lanes over the grid slots (row, column), row 0 north
  variable slots {{0 0} {0 1} {0 2} {0 3} {1 3} {2 3} {2 2} {1 2} {1 1} {2 1} {2 0} {1 0}}

  # Rows mirrored north to south. The tile has pins on both long edges, one
  # station pair of the stub broadcast on each; with the middle row mirrored,
  # the two rows beside each row channel face it with the same half, so
  # that one half-bus in each channel serves both.
  variable flipped_rows {1}

  # ==========================================================================
  # Queries
  # ==========================================================================

  variable db    [ord::get_db]
  variable tech  [$db getTech]
  variable block [ord::get_db_block]
  variable dbu   [$tech getDbUnitsPerMicron]

  proc um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
  }

  # Tile and SRAM instances by lane, from names such as u_tile_3 and
  # u_ram_3/u_ram (the SRAM sits in a wrapper that synthesis may flatten).
  proc lane_macros {} {
    variable block
    set lanes [dict create]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^\\?u_(tile|ram)_([0-9]+)([./]|$)} [$inst getName] -> kind lane]} {
        dict set lanes $lane $kind $inst
      }
    }
    if {[dict size $lanes] != 12} {
      error "floorplan: found [dict size $lanes] lanes of macros, expected 12"
    }
    dict for {lane macros} $lanes {
      if {![dict exists $macros tile] || ![dict exists $macros ram]} {
        error "floorplan: lane $lane lacks its tile or its SRAM"
      }
    }
    return $lanes
  }

  # Lowest routing layer of a direction above the cells' own layers (M1-M3)
  proc pin_layer {direction} {
    variable tech
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 4 &&
          [$layer getDirection] eq $direction} {
        return $layer
      }
    }
    error "floorplan: no $direction routing layer above M3"
  }

  # Centre height of one pin of a master, in R0
  proc pin_height {master name} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      error "floorplan: [$master getName] has no pin $name"
    }
    set box [$mterm getBBox]
    return [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
      lassign [list $y [expr {$x % $y}]] x y
    }
    return [um [expr {$a / $x * $b}]]
  }

  proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
  }

  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
  }

  # ==========================================================================
  # Macro sizes
  # ==========================================================================

  variable lanes       [lane_macros]
  variable tile_master [[dict get $lanes 0 tile] getMaster]
  variable sram_master [[dict get $lanes 0 ram] getMaster]

  variable tile_w [um [$tile_master getWidth]]
  variable tile_h [um [$tile_master getHeight]]
  variable sram_w [um [$sram_master getWidth]]
  variable sram_h [um [$sram_master getHeight]]

  # Placement grid: the core site across, its rows up
  variable site ""
  foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
      if {$site eq "" && [$candidate getClass] eq "CORE" &&
          (![info exists ::env(PLACE_SITE)] || [$candidate getName] eq $::env(PLACE_SITE))} {
        set site $candidate
      }
    }
  }
  if {$site eq ""} {
    error "floorplan: no core site found"
  }
  variable site_w [um [$site getWidth]]
  variable row_h  [um [$site getHeight]]

  # Die steps: whole sites and rows that also fall on the pin layers' tracks
  variable pin_h  [pin_layer HORIZONTAL]
  variable pin_v  [pin_layer VERTICAL]
  variable step_x [lcm [$site getWidth] [$pin_v getPitch]]
  variable step_y [lcm [$site getHeight] [$pin_h getPitch]]
  variable track_v [um [$pin_v getPitch]]
  variable track_h [um [$pin_h getPitch]]

  # The core stands one step inside the die, so that rails and straps
  # ending at its edge stay inside the die.
  variable edge_x $step_x
  variable edge_y $step_y

  # ==========================================================================
  # Slots
  # ==========================================================================

  # Column offsets in a row. Even columns face east (R0) and odd columns are
  # mirrored (MY), so the SRAMs of a pair stand back to back. Tiles keep to
  # the die steps, so that their pins stay on the tracks, and SRAMs to the
  # sites. Every gap is rounded up from its setting, except the channels,
  # which are rounded down to stay within it with one track to spare:
  # place_macro may move a mirrored tile by half a track.
  variable tile_dx {}
  variable sram_dx {}
  set x 0.0
  for {set pair 0} {$pair < 2} {incr pair} {
    set tile_a $x
    set sram_a [snap_up [expr {$tile_a + $tile_w + $pin_gap}] $site_w]
    set sram_b [snap_up [expr {$sram_a + $sram_w + $back_gap}] $site_w]
    set tile_b [snap_up [expr {$sram_b + $sram_w + $pin_gap}] $step_x]
    lappend tile_dx $tile_a $tile_b
    lappend sram_dx $sram_a $sram_b
    set x [snap_down [expr {$tile_b + $tile_w + $channel - $track_v}] $step_x]
  }
  variable row_w [expr {[lindex $tile_dx end] + $tile_w}]

  # Rows from the south band up. The upper rows keep only to the horizontal
  # pin tracks, not to the cell rows, so the row channels come within a
  # track of their width.
  variable band_s [snap_up $band_south $step_y]
  variable row_y [list [expr {$edge_y + $band_s}]]
  set y [snap_down [expr {[lindex $row_y 0] + $tile_h + $channel - $track_h}] $track_h]
  set row_y [linsert $row_y 0 $y]
  set y [snap_down [expr {$y + $tile_h + $channel - $track_h}] $track_h]
  set row_y [linsert $row_y 0 $y]
  variable rows_h [expr {[lindex $row_y 0] + $tile_h}]

  # The north row starts at the west edge and leaves the east strip. The
  # middle and south rows clear the keep-out and stand column over column,
  # so that each tile of the middle row meets the duplicate pins of the
  # south tile below it across the south channel without a jog.
  variable row_x [list $edge_x [snap_up $keepout $step_x] [snap_up $keepout $step_x]]

  # Each SRAM pin faces the tile pin that it meets, on the same track.
  variable sram_dy [expr {[pin_height $tile_master win_ce] - [pin_height $sram_master ce_in]}]

  # ==========================================================================
  # Die
  # ==========================================================================

  # The muon stream leaves east of the south row, two tracks a pin.
  variable mu_pins [llength [get_ports mu_*]]
  variable mu_span [expr {$mu_pins * 2 * $track_v + 2 * $row_halo}]

  variable die_w [expr {max($aspect * ($rows_h + $band_min + $edge_y),
                             $edge_x + $row_w + $strip_min + $edge_x,
                             [lindex $row_x 2] + $row_w + $mu_span + $edge_x)}]
  variable die_w [snap_up $die_w $step_x]
  variable die_h [snap_up [expr {$die_w / $aspect}] $step_y]

  # Height left over by a wide die goes to the north band.
  variable band [expr {$die_h - $edge_y - $rows_h}]

  # East strip of the upper rows, and the east end of the south row
  variable strip_x   [expr {$edge_x + $row_w}]
  variable south_end [expr {[lindex $row_x 2] + $row_w}]

  proc slot {lane} {
    variable slots
    return [lindex $slots $lane]
  }

  # Lower-left corner and orientation of a lane's tile and SRAM
  proc tile_place {lane} {
    variable row_x
    variable row_y
    variable tile_dx
    lassign [slot $lane] row column
    set x [expr {[lindex $row_x $row] + [lindex $tile_dx $column]}]
    return [list $x [lindex $row_y $row] [orient $row $column]]
  }

  # Odd columns are mirrored east to west, flipped rows north to south.
  proc orient {row column} {
    variable flipped_rows
    set flip [expr {$row in $flipped_rows}]
    return [lindex {R0 MY MX R180} [expr {2 * $flip + $column % 2}]]
  }

  proc flipped {row} {
    variable flipped_rows
    return [expr {$row in $flipped_rows}]
  }

  proc sram_place {lane} {
    variable row_x
    variable row_y
    variable sram_dx
    variable sram_dy
    lassign [slot $lane] row column
    variable tile_h
    variable sram_h
    set x [expr {[lindex $row_x $row] + [lindex $sram_dx $column]}]
    if {[flipped $row]} {
      set y [expr {[lindex $row_y $row] + $tile_h - $sram_dy - $sram_h}]
    } else {
      set y [expr {[lindex $row_y $row] + $sram_dy}]
    }
    return [list $x $y [orient $row $column]]
  }

  # ==========================================================================
  # Die and core for the floorplan step
  # ==========================================================================

  set ::env(DIE_AREA)  [list 0 0 $die_w $die_h]
  set ::env(CORE_AREA) [list $edge_x $edge_y [expr {$die_w - $edge_x}] [expr {$die_h - $edge_y}]]

  puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f, SRAM %.3f x %.3f" \
    $die_w $die_h $tile_w $tile_h $sram_w $sram_h]
  puts [format "floorplan: rows at y %s, row width %.3f, strip %.3f, bands %.3f north and %.3f south, east of south row %.3f" \
    [lmap y $row_y {format %.3f $y}] $row_w [expr {$die_w - $strip_x}] $band $band_s \
    [expr {$die_w - $south_end}]]
}
