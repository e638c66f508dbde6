# ============================================================================
# checks.tcl : floorplan checks and global route of the placed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_STAGE).odb $::env(TOP_STAGE).sdc
source [file join [file dirname [info script]] floorplan.tcl]

set ::reports $::env(TOP_OUT)/reports
file mkdir $::reports
set ::summary [open $::reports/checks.txt w]
set ::failures {}

proc note {line} {
  puts "checks: $line"
  puts $::summary $line
}

proc fail {line} {
  note "FAIL $line"
  lappend ::failures $line
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ::floorplan::um $value
  }]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ============================================================================
# Die and utilization
# ============================================================================

set die [box_um [$block getDieArea]]
set die_w [lindex $die 2]
set die_h [lindex $die 3]
set keepout $::floorplan::keepout
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [::floorplan::um [$master getWidth]] *
                                    [::floorplan::um [$master getHeight]]}]
}
set free_area [expr {$die_w * $die_h - $macro_area - $keepout * $keepout}]
note [format "die             %.3f x %.3f um (%.0f um2, aspect %.3f)" \
  $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}]]
note [format "macros          %d, %.0f um2" [llength $macros] $macro_area]
note [format "cells           %d, %.0f um2" $cells $cell_area]
note [format "utilization     %.1f %% of the area outside macros and keep-out" \
  [expr {100.0 * $cell_area / $free_area}]]
note [format "utilization     %.1f %% of the die, macros included" \
  [expr {100.0 * ($cell_area + $macro_area) / ($die_w * $die_h)}]]

# ============================================================================
# Placement checks
# ============================================================================

if {[catch {check_placement -verbose -report_file_name $::reports/check_placement.rpt} message]} {
  fail "check_placement: $message"
} else {
  note "check_placement clean"
}

# Macros inside the die and apart, on the manufacturing and site grids
set grid [expr {round([$tech getManufacturingGrid])}]
set site_dbu [$::floorplan::site getWidth]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  set box_a [box_um [$a getBBox]]
  lassign $box_a x1 y1 x2 y2
  if {$x1 < 0 || $y1 < 0 || $x2 > $die_w || $y2 > $die_h} {
    fail "[$a getName] leaves the die"
  }
  lassign [$a getOrigin] ox oy
  if {$grid > 0 && ($ox % $grid || $oy % $grid)} {
    fail "[$a getName] is off the manufacturing grid"
  }
  # Across, macros keep to the sites; up, an SRAM stands level with the tile
  # pins it faces, which need not fall on a row edge.
  set corner [$a getBBox]
  if {[$corner xMin] % $site_dbu} {
    fail "[$a getName] is off the site grid"
  }
  if {[overlap $box_a [list 0 0 $keepout $keepout]]} {
    fail "[$a getName] enters the keep-out"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    if {[overlap $box_a [box_um [$b getBBox]]]} {
      fail "[$a getName] overlaps [$b getName]"
    }
  }
}
note "macro overlap, die and grid checks done on [llength $macros] macros"

# Keep-out: no cell, and no wire on the signal layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set intruders 0
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] [list 0 0 $keepout $keepout]]} {
    incr intruders
  }
}
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getRoutingLevel] <= $top_level &&
          [overlap [box_um $shape] [list 0 0 $keepout $keepout]]} {
        incr wires
      }
    }
  }
}
if {$intruders || $wires} {
  fail "keep-out holds $intruders cells and $wires supply shapes on the signal layers"
} else {
  note "keep-out empty of cells and of supply shapes up to $::env(MAX_ROUTING_LAYER)"
}

# Supply nets joined from the rails to the M9 pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    note "check_power_grid $net clean"
  }
}

# Gaps between neighbouring macros of a row, and channels between tile rows
# (the SRAMs are shorter than the tiles and face no macro across a channel)
set limit $::floorplan::channel
set gaps {}
foreach a $macros {
  lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
  set east {}
  set north {}
  foreach b $macros {
    lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      if {$east eq "" || $bx1 < [lindex $east 1]} {
        set east [list $b $bx1]
      }
    }
    if {[$a getMaster] eq $::floorplan::tile_master && [$b getMaster] eq $::floorplan::tile_master &&
        $by1 >= $ay2 && $ax1 < $bx2 && $bx1 < $ax2} {
      if {$north eq "" || $by1 < [lindex $north 1]} {
        set north [list $b $by1]
      }
    }
  }
  if {$east ne ""} {
    lappend gaps [list [$a getName] [[lindex $east 0] getName] [expr {[lindex $east 1] - $ax2}]]
  }
  if {$north ne ""} {
    lappend gaps [list [$a getName] [[lindex $north 0] getName] [expr {[lindex $north 1] - $ay2}]]
  }
}
set widest 0.0
foreach gap [lsort -real -decreasing -index 2 $gaps] {
  lassign $gap a b width
  set widest [expr {max($widest, $width)}]
  if {$width > $limit + 1e-6} {
    fail [format "gap %.3f um between %s and %s" $width $a $b]
  }
}
note [format "gaps            %d between neighbouring macros, widest %.3f um (limit %.1f)" \
  [llength $gaps] $widest $limit]

# Cells of each region inside its box
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [lmap box [$region getBoundaries] {box_um $box}]
  set outside 0
  set members [$group getInsts]
  foreach inst $members {
    set inside 0
    foreach box $boxes {
      if {[overlap [box_um [$inst getBBox]] $box]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  note [format "region %-9s %5d cells, %d outside" [$group getName] [llength $members] $outside]
  if {$outside} {
    fail "region [$group getName] has $outside cells outside"
  }
}

# ============================================================================
# Global route
# ============================================================================

# The router writes its report only where edges lack tracks, so it starts
# empty: a route without overflow leaves it so.
source $::env(FASTROUTE_TCL)
close [open $::reports/congestion.rpt w]
global_route -allow_congestion -verbose -congestion_report_file $::reports/congestion.rpt

# Overflow of the route by area: the router's report lists each gcell edge
# that lacks tracks, with its capacity and usage.
set row_y   $::floorplan::row_y
set row_x   $::floorplan::row_x
set tile_h  $::floorplan::tile_h
set tile_w  $::floorplan::tile_w
set tile_dx $::floorplan::tile_dx
set strip_x $::floorplan::strip_x
set row_top [lmap y $row_y {expr {$y + $tile_h}}]
set areas [list \
  north_band    [list 0 $::floorplan::rows_h $die_w $die_h] \
  north_channel [list 0 [lindex $row_top 1] $die_w [lindex $row_y 0]] \
  south_channel [list 0 [lindex $row_top 2] $die_w [lindex $row_y 1]] \
  south_band    [list $keepout 0 $die_w [lindex $row_y 2]] \
  strip         [list $strip_x [lindex $row_y 0] $die_w $::floorplan::rows_h]]
for {set row 0} {$row < 3} {incr row} {
  set x1 [expr {[lindex $row_x $row] + [lindex $tile_dx 1] + $tile_w}]
  set x2 [expr {[lindex $row_x $row] + [lindex $tile_dx 2]}]
  set y1 [lindex $row_y $row]
  lappend areas pair_channel_$row [list $x1 $y1 $x2 [expr {$y1 + $tile_h}]]
}

set macro_boxes [lmap inst $macros {box_um [$inst getBBox]}]
set overflow [dict create]
set kind ""
set capacity 0
set usage 0
set file [open $::reports/congestion.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {violation type: (\w+)} $line -> kind]} {
    continue
  }
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set where elsewhere
    foreach {name box} $areas {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $cx && $cx <= $bx2 && $by1 <= $cy && $cy <= $by2} {
        set where $name
        break
      }
    }
    if {$where eq "elsewhere"} {
      foreach box $macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $cx && $cx <= $bx2 && $by1 <= $cy && $cy <= $by2} {
          set where over_macros
          break
        }
      }
    }
    dict incr overflow "$where $kind edges"
    dict incr overflow "$where $kind tracks" [expr {$usage - $capacity}]
  }
}
close $file

note "overflow        area           H edges  H tracks  V edges  V tracks"
foreach where [concat [dict keys $areas] over_macros elsewhere] {
  set counts {}
  foreach kind {Horizontal Vertical} {
    foreach what {edges tracks} {
      set key "$where $kind $what"
      lappend counts [expr {[dict exists $overflow $key] ? [dict get $overflow $key] : 0}]
    }
  }
  note [format "overflow        %-14s %7d %9d %8d %9d" $where {*}$counts]
}

# Wires through the channels: nets whose guides on layers of the channel's
# direction cross a cut line through it.
proc crossings {cut low high direction} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getDirection] ne $direction} {
        continue
      }
      lassign [box_um [$guide getBox]] x1 y1 x2 y2
      if {$direction eq "HORIZONTAL"} {
        set hit [expr {$x1 < $cut && $cut < $x2 && $y1 < $high && $low < $y2}]
      } else {
        set hit [expr {$y1 < $cut && $cut < $y2 && $x1 < $high && $low < $x2}]
      }
      if {$hit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Interface of a net, through the buffers and inverters of repair: the
# tile pin that drives or loads it, else the unit of its driver
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc unit_of {inst} {
  set name [string trimleft [$inst getName] "\\"]
  if {[regexp {^(u_[a-z_]+[0-9]*)} $name -> unit]} {
    return $unit
  }
  return other
}

proc tile_loads {net depth} {
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend names [regsub {\[.*} [[$iterm getMTerm] getName] {}]
    } elseif {[repeater $inst] && $depth < 40} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend names {*}[tile_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $names
}

proc interface {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [regsub {\[.*} [$bterm getName] {}]"
      }
      return other
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return [regsub {\[.*} [[$driver getMTerm] getName] {}]
  }
  set loads [lsort -unique [tile_loads $net 0]]
  if {[llength $loads]} {
    return [join $loads ,]
  }
  return [unit_of $inst]
}

proc note_crossing {name axis cut low high direction} {
  set nets [crossings $cut $low $high $direction]
  note [format "crossing        %-14s %s %7.1f %6d %7d" $name $axis $cut \
    [llength $nets] [tracks $low $high $direction]]
  set counts [dict create]
  foreach net $nets {
    dict incr counts [interface $net]
  }
  # Interfaces of eight nets or more
  set parts {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 8} {
      lappend parts "$kind $count"
    }
  }
  lappend ::interfaces [format "interface       %-14s %s %7.1f  %s" $name $axis $cut [join $parts ", "]]
}

proc tracks {low high direction} {
  set count 0
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq $direction &&
        [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $::top_level} {
      incr count [expr {int(($high - $low) / [::floorplan::um [$layer getPitch]])}]
    }
  }
  return $count
}

note "crossing        space          cut at     nets  tracks"
set ::interfaces {}
foreach name {north_band north_channel south_channel south_band} {
  lassign [dict get $areas $name] x1 y1 x2 y2
  for {set cut 40.0} {$cut < $strip_x + 40.0} {set cut [expr {$cut + 40.0}]} {
    if {$cut > $x1} {
      note_crossing $name x $cut $y1 $y2 HORIZONTAL
    }
  }
}
for {set row 0} {$row < 3} {incr row} {
  lassign [dict get $areas pair_channel_$row] x1 y1 x2 y2
  note_crossing pair_channel_$row y [expr {($y1 + $y2) / 2}] $x1 $x2 VERTICAL
}
foreach line $::interfaces {
  note $line
}

if {[llength $::failures]} {
  close $::summary
  error "[llength $::failures] checks failed, see $::reports/checks.txt"
}
close $::summary
