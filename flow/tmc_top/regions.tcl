# ============================================================================
# regions.tcl : placement regions of the lane ports and pair units
# ============================================================================

# Regions are made after the scan swap, which replaces the flops and would
# drop them from their groups.

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::floorplan {

  # The macro placer blocks narrow channels softly, and those channels hold
  # the pair units, the broadcast stages and the muon pins. Its blockages go;
  # the macros' own halos stay.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }

  proc unit_insts {pattern} {
    variable block
    set insts {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    return $insts
  }

  proc make_region {name box insts} {
    variable block
    variable dbu
    if {[llength $insts] == 0} {
      error "floorplan: no cells for region $name"
    }
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "floorplan: region %-10s %4d cells in (%.1f %.1f) (%.1f %.1f)" \
      $name [llength $insts] {*}$box]
  }

  proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
  }

  # ==========================================================================
  # Pair units
  # ==========================================================================

  # Synthesis dissolves the pair units, so their cells are found by their
  # wiring: every cell between the dup outputs and the dup_cancel inputs of
  # the tiles is traced from the tiles that feed it, and a cell fed by lanes
  # k and k + 1 alone belongs to unit k. The OR of the two units at each
  # cancel input is fed by three lanes and stays free.
  variable feeds [dict create]
  dict for {lane macros} $lanes {
    set front {}
    foreach iterm [[dict get $macros tile] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          [regexp {^dup_(owned|id|quality)} [[$iterm getMTerm] getName]]} {
        lappend front [$iterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $front]} {
      set front [lassign $front net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] ||
            [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        dict lappend feeds $inst $lane
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  variable units [dict create]
  variable unit_boxes {}
  dict for {inst fed} $feeds {
    lassign [lsort -integer -unique $fed] low high
    if {[llength $fed] == 2 && $high == $low + 1} {
      dict lappend units $low $inst
    } elseif {[llength $fed] == 2 && $low == 0 && $high == 11} {
      dict lappend units 11 $inst
    }
  }

  # ==========================================================================
  # Boxes
  # ==========================================================================

  # The band above the north row holds the units of that row low down and
  # the lane port registers above them.
  variable unit_h [expr {max(2.0, min($channel, $band / 2) - 2 * $row_halo)}]

  # Space above a row: the band, or the channel between it and the row above
  proc above_row {row} {
    variable row_y
    variable tile_h
    variable row_halo
    variable rows_h
    variable unit_h
    if {$row == 0} {
      return [list [expr {$rows_h + $row_halo}] [expr {$rows_h + $row_halo + $unit_h}]]
    }
    return [list [expr {[lindex $row_y $row] + $tile_h + $row_halo}] \
                 [expr {[lindex $row_y [expr {$row - 1}]] - $row_halo}]]
  }

  # Centre of a tile's dup pins
  proc dup_centre {lane} {
    variable lanes
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[dict get $lanes $lane tile] getITerms] {
      if {[regexp {^dup_} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
  }

  # A box that meets another moves past it, west or east
  proc clear_of {box boxes direction} {
    variable row_halo
    lassign $box x1 y1 x2 y2
    set length [expr {$x2 - $x1}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
          if {$direction eq "west"} {
            set x1 [expr {$ox1 - $row_halo - $length}]
          } else {
            set x1 [expr {$ox2 + $row_halo}]
          }
          set x2 [expr {$x1 + $length}]
          set moved 1
        }
      }
    }
    return [list $x1 $y1 $x2 $y2]
  }

  # ==========================================================================
  # Regions
  # ==========================================================================

  # Lane port registers along the north edge
  make_region lane_in [list $edge_x [expr {$rows_h + 2 * $row_halo + $unit_h}] \
    [expr {$die_w - $edge_x}] [expr {$die_h - $edge_y}]] \
    [unit_insts {^\\?u_lane_in[./]}]

  # Each unit lies by the dup pins of its two tiles, which face the space
  # above their row: in that space for tiles of one row, and in the channel
  # between them for tiles of two rows. The region is sized for half density.
  # A unit of two rows stands straight below the upper tile's pins, whose
  # 192 wires then drop over that tile on M7. Only the lower tile's bus runs
  # along the channel, so that no two dup buses share a stretch of it. Such
  # a unit is sized for quarter density, because M7 alone crosses the tile
  # and the drop needs about twice the width of the pins.
  set pairs {}
  for {set lane 0} {$lane < 12} {incr lane} {
    set next [expr {($lane + 1) % 12}]
    if {![dict exists $units $lane]} {
      error "floorplan: no cells found between the dup pins of lanes $lane and $next"
    }
    lassign [slot $lane] row_a
    lassign [slot $next] row_b
    lappend pairs [list [expr {$row_a == $row_b}] $lane]
  }

  # Units of two rows first, then those of one row, which give way.
  foreach pair [lsort -index 0 -integer $pairs] {
    set lane [lindex $pair 1]
    set next [expr {($lane + 1) % 12}]
    set insts [dict get $units $lane]
    lassign [dup_centre $lane] ax ay
    lassign [dup_centre $next] bx by
    lassign [slot $lane] row_a
    lassign [slot $next] row_b
    lassign [above_row [expr {max($row_a, $row_b)}]] y1 y2
    set spread [expr {$row_a == $row_b ? 2.0 : 4.0}]
    set length [expr {max(10.0, $spread * [cell_area $insts] / ($y2 - $y1))}]
    if {$row_a == $row_b} {
      set x [expr {($ax + $bx) / 2}]
    } elseif {$row_a < $row_b} {
      set x $ax
    } else {
      set x $bx
    }
    set cx [expr {min(max($x, $edge_x + $length / 2), $die_w - $edge_x - $length / 2)}]
    set box [clear_of [list [expr {$cx - $length / 2}] $y1 [expr {$cx + $length / 2}] $y2] \
      $unit_boxes west]
    make_region dedup_$lane $box $insts
    lappend unit_boxes $box
  }

  # ==========================================================================
  # Muon OR stages
  # ==========================================================================

  # Each row's OR stands in the space above the row at its middle, where
  # the pair channel meets it, east of any pair unit there. The tiles of a
  # half row then bring their muon words only half the row's length.
  for {set row 0} {$row < 3} {incr row} {
    set insts [unit_insts "^\\\\?u_mu_row_$row\[./\]"]
    lassign [above_row $row] y1 y2
    set length [expr {max(10.0, 2.0 * [cell_area $insts] / ($y2 - $y1))}]
    set middle [expr {[lindex $row_x $row] + ([lindex $tile_dx 1] + $tile_w + [lindex $tile_dx 2]) / 2}]
    set box [clear_of [list [expr {$middle - $length / 2}] $y1 [expr {$middle + $length / 2}] $y2] \
      $unit_boxes east]
    make_region mu_row_$row $box $insts
    lappend unit_boxes $box
  }

  # ==========================================================================
  # Stub stages and strip logic
  # ==========================================================================

  # A row's stub stage stands at the east end of the space above the row,
  # so that only its own 256-bit output runs along that channel and the
  # input from the stub router stays in the strip. The stages of the upper
  # rows stand at the west edge of the strip, east of any pair unit there.
  # The south row reaches past the strip, and its stage goes to the east end
  # of its channel, west of any pair unit there.
  variable stage_reach $strip_x
  for {set row 0} {$row < 3} {incr row} {
    set insts [unit_insts "^\\\\?u_stub_row_$row\[./\]"]
    lassign [above_row $row] y1 y2
    set length [expr {max(10.0, 2.0 * [cell_area $insts] / ($y2 - $y1))}]
    if {$row < 2} {
      set x1 [expr {$strip_x + $row_halo}]
      set box [clear_of [list $x1 $y1 [expr {$x1 + $length}] $y2] $unit_boxes east]
      set stage_reach [expr {max($stage_reach, [lindex $box 2])}]
    } else {
      set x2 [expr {$die_w - $edge_x}]
      set box [clear_of [list [expr {$x2 - $length}] $y1 $x2 $y2] $unit_boxes west]
    }
    make_region stub_row_$row $box $insts
    lappend unit_boxes $box
  }

  # Stub receiver, stub router, register port and muon output keep to the
  # strip east of the stub stages, so that their own wiring stays out of
  # the row channels.
  set strip_insts {}
  foreach unit {u_stub_rx u_stub_route u_cfg_port u_mu_out} {
    lappend strip_insts {*}[unit_insts "^\\\\?${unit}\[./\]"]
  }
  make_region strip [list [expr {$stage_reach + $row_halo}] [lindex $row_y 1] \
    [expr {$die_w - $edge_x}] [expr {$rows_h + 2 * $row_halo + $unit_h}]] $strip_insts
}
