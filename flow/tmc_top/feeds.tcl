# ============================================================================
# feeds.tcl : repeaters of the top's long crossings, kept to their paths
# ============================================================================

# Repair puts the repeaters of a long net on its estimated path, and where
# that path lies over a macro, legalization moves them to the nearest rows,
# which draws the net through whatever space those rows stand in. Two
# crossings of the top filled the cuts between the east tiles that way (run
# records "Top, global route overflow at the channel's east end" and "Top,
# the southern feeds and the duplicate exchange of lanes 3 and 4"):
#
# * The stub router's feeds to the two southern broadcast stages. Their
#   repeaters went to the 2 um gap between the east SRAM pair and tiles 4
#   and 5 and drew the feeds west through the north channel's east end,
#   between tiles 3 and 4. The southern stages now stand at the east end of
#   their spaces, under the strip (regions.tcl), and the feeds' repeaters
#   are kept to the stages' own columns, so that the feeds drop straight
#   down over tiles 4 and 5 on M7.
# * The duplicate exchange of lanes 3 and 4, from tile 3's pins on the north
#   band to tile 4's pins on the south channel. Its repeaters went to the
#   south channel and the gap, and the exchange then ran east along the
#   south channel past the west end of tiles 4 and 5, which the exchange of
#   lanes 5 and 6 and the south channel's broadcast already fill. Its
#   repeaters are kept to the north channel between the two tiles' pins,
#   the least loaded of the three spaces there, so that the exchange drops
#   over tile 4 on M7 into its pins.
#
# Before each legalization every such repeater is moved into its columns,
# and into the nearest row there that spans it, within its band of heights
# if it has one. Sourced before the legalization of placement.

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::floorplan {

  proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }

  proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  # Repeaters that drive the given sink pins: walked back from each sink's
  # net for as long as the driver is a buffer or an inverter whose loads
  # are all sinks or repeaters already found.
  proc chain_repeaters {sinks} {
    set own [dict create]
    foreach iterm $sinks {
      dict set own [[$iterm getInst] getName] 1
    }
    set repeaters {}
    foreach iterm $sinks {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "feeds: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
      }
      for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![repeater $inst] || [dict exists $own [$inst getName]]} {
          break
        }
        set alone 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $own [[$load getInst] getName]]} {
            set alone 0
          }
        }
        if {!$alone} {
          break
        }
        dict set own [$inst getName] 1
        lappend repeaters $inst
        set input [input_iterm $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
    return $repeaters
  }

  # Row nearest in height to y among the rows that span x and lie within
  # the band y1 to y2 (um, empty for any height); in dbu
  proc row_at {x y height band} {
    variable block
    variable dbu
    set best ""
    set distance 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {[llength $band] == 2 && ([$box yMin] < round([lindex $band 0] * $dbu) ||
                                   [$box yMax] > round([lindex $band 1] * $dbu))} {
        continue
      }
      set row_y [$box yMin]
      set d [expr {abs($row_y + $height / 2 - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $row_y
        set distance $d
      }
    }
    return $best
  }

  # Moves repeaters into the columns x1 to x2 and the band (um); returns
  # the number moved
  proc keep_to {name repeaters x1 x2 band} {
    variable dbu
    set x1 [expr {round($x1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set moved 0
    foreach inst $repeaters {
      if {[$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max([$box xMin], $x1), $x2 - $width)}]
      set y [row_at [expr {$x + $width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $height $band]
      if {$y eq ""} {
        error "feeds: no row for $name at x = [um $x] um"
      }
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    puts [format "feeds: %-28s %4d repeaters, %4d moved into x = %.1f to %.1f um%s" \
      $name [llength $repeaters] $moved [um $x1] [um $x2] \
      [expr {[llength $band] == 2 ? [format ", y = %.1f to %.1f um" {*}$band] : ""}]]
  }

  # Columns of a region's box (um)
  proc region_columns {name} {
    variable block
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "feeds: no region $name"
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
      error "feeds: region $name has [llength $boxes] boxes"
    }
    set box [lindex $boxes 0]
    return [list [um [$box xMin]] [um [$box xMax]]]
  }

  # Pins of a macro whose names match a pattern, and their columns (um)
  proc macro_pins {inst pattern} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      error "feeds: [$inst getName] has no connected pin $pattern"
    }
    return $pins
  }

  proc pin_columns {pins} {
    set x1 ""
    set x2 ""
    foreach iterm $pins {
      set box [$iterm getBBox]
      if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
      if {$x2 eq "" || [$box xMax] > $x2} { set x2 [$box xMax] }
    }
    return [list [um $x1] [um $x2]]
  }

  proc place_feeds {} {
    variable block
    variable lanes
    variable row_y
    variable tile_h
    variable row_halo

    # Southern broadcast stages: each stage's own columns, any height
    foreach stage {stub_channel_s stub_band_s} {
      set sinks {}
      foreach inst [$block getInsts] {
        if {[regexp "^\\\\?u_${stage}\[./\]" [$inst getName]] && [[$inst getMaster] isSequential]} {
          set iterm [$inst findITerm D]
          if {$iterm eq "NULL"} {
            error "feeds: [$inst getName] has no data pin"
          }
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 0} {
        error "feeds: no registers of $stage"
      }
      keep_to "feeds of $stage" [chain_repeaters $sinks] {*}[region_columns $stage] {}
    }

    # Duplicate exchange of lanes 3 and 4: the north channel between the
    # export pins of tile 3 and the import pins of tile 4
    set sinks [macro_pins [dict get $lanes 4 tile] dup_prev_*]
    set x1 [lindex [pin_columns [macro_pins [dict get $lanes 3 tile] dup_*]] 0]
    set x2 [lindex [pin_columns $sinks] 1]
    set band [list [expr {[lindex $row_y 1] + $tile_h + $row_halo}] [expr {[lindex $row_y 0] - $row_halo}]]
    keep_to "duplicate exchange 3 to 4" [chain_repeaters $sinks] $x1 $x2 $band
    collapse_stacks "duplicate exchange 3 to 4" $sinks
  }

  # The placement's repair gives each exchange net four or five repeaters
  # along its path over the tiles, and the move above stacks them in one
  # spot, where they only add delay: on run top-10 about 860 of them stood
  # in the north channel's east end, beside the global route's overflow.
  # Each net keeps the buffer that drives its sink, and its inverters; the
  # repair after the tree buffers again where timing needs it.
  proc collapse_stacks {name sinks} {
    set removed {}
    foreach iterm $sinks {
      set chain [chain_repeaters [list $iterm]]
      set kept 0
      foreach inst $chain {
        if {[regexp {^INV} [[$inst getMaster] getName]]} {
          continue
        }
        if {!$kept} {
          set kept 1
          continue
        }
        lappend removed [$inst getName]
      }
    }
    set removed [lsort -unique $removed]
    if {[llength $removed]} {
      remove_buffers {*}$removed
    }
    puts [format "feeds: %-28s %4d stacked buffers removed" $name [llength $removed]]
  }
}

::floorplan::place_feeds
