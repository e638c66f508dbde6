# ============================================================================
# regions.tcl : placement regions of the top's own logic
# ============================================================================

# Regions are made after the scan swap, which replaces the flops and would
# drop them from their groups.

source [file join [file dirname [info script]] floorplan.tcl]

namespace eval ::floorplan {

  # The macro placer blocks narrow channels softly, and those channels hold
  # the broadcast stages, the muon ORs and the muon pins. Its blockages go;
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
  # Spaces
  # ==========================================================================

  # Cells stand in four horizontal spaces: the north band, the two row
  # channels and the south band. The tile's north pins face the north band
  # and the south channel (middle row mirrored), its south pins the north
  # channel and the south band.
  variable north_low  [expr {$rows_h + $row_halo}]
  variable lane_h     3.0
  variable unit_h     [expr {$die_h - $edge_y - $lane_h - $row_halo - $north_low}]
  variable spaces [dict create \
    north_band    [list $north_low [expr {$north_low + $unit_h}]] \
    north_channel [list [expr {[lindex $row_y 1] + $tile_h + $row_halo}] [expr {[lindex $row_y 0] - $row_halo}]] \
    south_channel [list [expr {[lindex $row_y 2] + $tile_h + $row_halo}] [expr {[lindex $row_y 1] - $row_halo}]] \
    south_band    [list $edge_y [expr {[lindex $row_y 2] - $row_halo}]]]

  # Space that a row's north or south tile pins face
  proc facing {row side} {
    if {[flipped $row]} {
      set side [expr {$side eq "north" ? "south" : "north"}]
    }
    return [lindex [list \
      [list north_band north_channel] \
      [list north_channel south_channel] \
      [list south_channel south_band]] $row [expr {$side eq "north" ? 0 : 1}]]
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

  # A box of a space, centred at x and sized for a share of its cells' area
  proc space_box {space x insts spread} {
    variable spaces
    variable edge_x
    variable die_w
    lassign [dict get $spaces $space] y1 y2
    set length [expr {max(10.0, $spread * [cell_area $insts] / ($y2 - $y1))}]
    set cx [expr {min(max($x, $edge_x + $length / 2), $die_w - $edge_x - $length / 2)}]
    return [list [expr {$cx - $length / 2}] $y1 [expr {$cx + $length / 2}] $y2]
  }

  # ==========================================================================
  # Regions
  # ==========================================================================

  # Lane port registers along the north edge
  make_region lane_in [list $edge_x [expr {$die_h - $edge_y - $lane_h}] \
    [expr {$die_w - $edge_x}] [expr {$die_h - $edge_y}]] \
    [unit_insts {^\\?u_lane_in[./]}]

  # Boxes taken so far, which later regions give way to
  variable unit_boxes {}

  # ==========================================================================
  # Muon OR stages
  # ==========================================================================

  # Each row's OR stands at the middle of its row, in the space that the
  # tiles' south pins face. The tiles of a half row then bring their muon
  # words only half the row's length.
  for {set row 0} {$row < 3} {incr row} {
    set insts [unit_insts "^\\\\?u_mu_row_$row\[./\]"]
    set middle [expr {[lindex $row_x $row] + ([lindex $tile_dx 1] + $tile_w + [lindex $tile_dx 2]) / 2}]
    set box [clear_of [space_box [facing $row south] $middle $insts 2.0] $unit_boxes east]
    make_region mu_row_$row $box $insts
    lappend unit_boxes $box
  }

  # ==========================================================================
  # Muon port registers
  # ==========================================================================

  # The stream's registers stand at the east end of the south band, next to
  # the mu_* pins east of the south row, and the slot logic that feeds them
  # stays in the strip. The long wire down the east edge then lies on a
  # register-to-register path with the whole period, not on the output
  # path, which has the period less the 500 ps output budget.
  # A register drives its port through the inverter of its QN output.
  set port_regs {}
  foreach bterm [$block getBTerms] {
    if {![string match mu_* [$bterm getName]]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    set cells {}
    while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
      set input [lindex [lmap iterm [[$driver getInst] getITerms] \
        {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      error "floorplan: [$bterm getName] is not driven by a register"
    }
    lappend port_regs [$driver getInst] {*}$cells
  }
  set port_regs [lsort -unique $port_regs]
  lassign [dict get $spaces south_band] y1 y2
  set length [expr {max(10.0, 4.0 * [cell_area $port_regs] / ($y2 - $y1))}]
  set box [list [expr {$south_end - $row_halo - $length}] $y1 [expr {$south_end - $row_halo}] $y2]
  make_region mu_port $box $port_regs
  lappend unit_boxes $box

  # ==========================================================================
  # Stub stages and strip logic
  # ==========================================================================

  # The northern stages stand at the strip's west edge, next to the stub
  # router, so that only a stage's own output runs west along its space.
  # The southern stages stand at the east end of theirs, under the strip,
  # at two thirds of the others' density, and their feeds drop straight
  # down over the east part of tiles 4 and 5 on M7 (feeds.tcl keeps their
  # repeaters to the stages' columns). The north channel's east end,
  # between tiles 3 and 4, is then left to the north channel's own traffic:
  # the feeds to the south channel's stage over the east SRAM pair and to
  # the south band's stage took 178 of the 586 route guides there, where
  # 35 tracks of overflow were left (run top-6). A column of all four stages
  # at the strip's west edge crowded the south channel where the duplicate
  # exchange of lanes 5 and 6 passes (run record "Top, the southern feeds
  # and the duplicate exchange of lanes 3 and 4").
  variable stage_reach $strip_x
  foreach {unit space} {u_stub_band_n north_band u_stub_channel_n north_channel
                        u_stub_channel_s south_channel u_stub_band_s south_band} {
    set insts [unit_insts "^\\\\?${unit}\[./\]"]
    if {$space in {north_band north_channel}} {
      set box [space_box $space $strip_x $insts 2.0]
      set length [expr {[lindex $box 2] - [lindex $box 0]}]
      set box [list [expr {$strip_x + $row_halo}] [lindex $box 1] \
        [expr {$strip_x + $row_halo + $length}] [lindex $box 3]]
      set box [clear_of $box $unit_boxes east]
      if {$space eq "north_channel"} {
        set stage_reach [expr {max($stage_reach, [lindex $box 2])}]
      }
    } else {
      set box [space_box $space $strip_x $insts 3.0]
      set length [expr {[lindex $box 2] - [lindex $box 0]}]
      set box [list [expr {$south_end - $row_halo - $length}] [lindex $box 1] \
        [expr {$south_end - $row_halo}] [lindex $box 3]]
      set box [clear_of $box $unit_boxes west]
    }
    make_region [string range $unit 2 end] $box $insts
    lappend unit_boxes $box
  }

  # The gap east of the middle and south rows is left to wires: the muon
  # stream, the test ports and the strip's feeds to the south spaces run
  # through it, and repair buffers there would crowd them. Its rows end at
  # the rows' east end.
  set gap_x   [expr {round(($south_end + $row_halo / 2) * $dbu)}]
  set gap_top [expr {round(([lindex $row_y 1] + $tile_h) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gap_top || [$box xMax] <= $gap_x} {
      continue
    }
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set count [expr {int(floor(double($gap_x - $x) / $spacing))}]
    set name [$row getName]
    set site_of_row [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site_of_row $x $y $orient $direction $count $spacing
    }
  }

  # Muon collection
  # The survivor counts, first slots and row words of the north and middle
  # rows all came to the strip along the north channel, whose east end then
  # overflowed most; the collection then stood in the north channel at the
  # middle of the rows, beside the middle row's OR stage, where the north
  # channel's broadcast and the candidates of the rows' east halves pass,
  # and that cut overflowed next (86 tracks). It stands in the gap between
  # tiles 8 and 7 of the middle row instead, halfway up: the middle row's
  # OR stage is at the gap's north mouth, the south row's is at the same
  # column in the south band, the counts and first slots of all three rows
  # reach it along the gap, and only the merged word runs east to the
  # stream's registers.
  set collect_insts {}
  foreach inst [unit_insts "^\\\\?u_mu_out\[./\]"] {
    if {$inst ni $port_regs} {
      lappend collect_insts $inst
    }
  }
  set gap_x1 [expr {[lindex $row_x 1] + [lindex $tile_dx 1] + $tile_w + $row_halo + $halo}]
  set gap_x2 [expr {[lindex $row_x 1] + [lindex $tile_dx 2] - $row_halo - $halo}]
  set length [expr {2.0 * [cell_area $collect_insts] / ($gap_x2 - $gap_x1)}]
  set top [expr {[lindex $row_y 1] + ($tile_h + $length) / 2}]
  set box [list $gap_x1 [expr {$top - $length}] $gap_x2 $top]
  make_region mu_out $box $collect_insts
  lappend unit_boxes $box

  # Stub receiver, stub router and register port keep to the strip east of
  # the stub stages and above the north channel, which they leave to the
  # wires that turn from the strip into the rows.
  set strip_insts {}
  foreach unit {u_stub_rx u_stub_route u_cfg_port} {
    lappend strip_insts {*}[unit_insts "^\\\\?${unit}\[./\]"]
  }
  make_region strip [list [expr {$stage_reach + $row_halo}] [expr {[lindex $row_y 0] + $row_halo}] \
    [expr {$die_w - $edge_x}] $rows_h] $strip_insts
}
