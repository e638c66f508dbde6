# ============================================================================
# clock_tree.tcl : core clock trunk, spines, tile drivers and taps
# ============================================================================

# The tile and SRAM rows, channels and the column gap are found from the
# macros, so the tree follows the floorplan. The tree builder then builds
# only the leaf trees under the taps (clock_tree_synthesis -clk_nets), and
# clock_balance.tcl evens out the taps after it.
namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  variable nodes {}
  variable taps  {}
}

proc clock_tree::um {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

proc clock_tree::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_tree: no master $name"
  }
  return $master
}

proc clock_tree::signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "clock_tree: [$inst getName] has no $direction pin"
}

# A placed buffer that drives a new clock net. The net is named apart from
# the cell, since a netlist may not use one name for both.
proc clock_tree::add_buffer {name cell x y} {
  variable block
  variable dbu
  set inst [odb::dbInst_create $block [master $cell] $name]
  set net  [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [signal_pin $inst OUTPUT] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_tree::location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_tree::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The spine node nearest to a point
proc clock_tree::nearest_node {point {excluded {}}} {
  variable nodes
  set best {}
  dict for {name node} $nodes {
    if {$name eq "root" || $name in $excluded} {
      continue
    }
    set d [distance $point [dict get $node at]]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  return $best
}

# The node that feeds a tile's driver: the nearest, except that a tile east
# of the north row whose pin faces the north channel is fed from the south
# channel's spine, up over the tile, because the north channel's east end
# is the top's most crowded cut (one track over on three gcell edges there
# with the tile fed along it).
proc clock_tree::tile_node {x y} {
  variable nodes
  upvar strip_xlo strip_xlo north_channel_y north_channel_y south_channel_y south_channel_y
  if {$x > $strip_xlo && abs($y - $north_channel_y) < abs($y - $south_channel_y) && $y < $north_channel_y} {
    return [south_channel_node [list $x $y]]
  }
  return [nearest_node [list $x $y] strip]
}

# Registers in the north channel east of the north row hang on the strip's
# node, above them, for the same reason.
proc clock_tree::sink_node {point} {
  upvar strip_xlo strip_xlo middle_top middle_top north_bottom north_bottom
  lassign $point x y
  if {$x > $strip_xlo && $y > $middle_top && $y < $north_bottom} {
    return strip
  }
  return [nearest_node $point]
}

# Repeaters on a long branch: where it turns from its node's channel, and
# wherever its upright part crosses another channel or band, since wire
# that long is slower at the fast corner against the cells than the rest of
# the tree, and the groups behind it then drift apart between the corners.
proc clock_tree::bridge {from to name} {
  variable nodes
  upvar spacing spacing south_band_y south_band_y south_channel_y south_channel_y \
    north_channel_y north_channel_y north_band_y north_band_y
  lassign [dict get $nodes $from at] x0 y0
  lassign $to x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= 1.25 * $spacing} {
    return $from
  }
  set points {}
  if {abs($x1 - $x0) > 1.0 && abs($y1 - $y0) > 1.0} {
    lappend points [list $x1 $y0]
  }
  set crossings {}
  foreach y [list $south_band_y $south_channel_y $north_channel_y $north_band_y] {
    if {($y - $y0) * ($y - $y1) < 0 && abs($y - $y1) > 1.0} {
      lappend crossings [list [expr {abs($y - $y0)}] $y]
    }
  }
  foreach crossing [lsort -real -index 0 $crossings] {
    lappend points [list $x1 [lindex $crossing 1]]
  }
  set parent $from
  set count 0
  foreach point $points {
    incr count
    add_node ${name}_via_$count {*}$point $parent
    set parent ${name}_via_$count
  }
  return $parent
}

proc clock_tree::south_channel_node {point} {
  variable nodes
  set best {}
  dict for {name node} [dict filter $nodes key center*] {
    set d [distance $point [dict get $node at]]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set clock_tree::core [$clock_tree::block getCoreArea]
set core_xlo [clock_tree::um [$clock_tree::core xMin]]
set core_ylo [clock_tree::um [$clock_tree::core yMin]]
set core_xhi [clock_tree::um [$clock_tree::core xMax]]
set core_yhi [clock_tree::um [$clock_tree::core yMax]]

set macros {}
set tiles  {}
foreach inst [$clock_tree::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq "tmc_tile"} {
    lappend tiles $inst
  }
}

# Rows of tiles, south to north
set rows {}
foreach tile $tiles {
  set box [$tile getBBox]
  dict set rows [format %.3f [clock_tree::um [$box yMin]]] [clock_tree::um [$box yMax]]
}
set row_bottoms [lsort -real [dict keys $rows]]
if {[llength $row_bottoms] != 3} {
  error "clock_tree: expected three rows of tiles, found [llength $row_bottoms]"
}
lassign $row_bottoms south_bottom middle_bottom north_bottom
set south_top  [dict get $rows $south_bottom]
set middle_top [dict get $rows $middle_bottom]
set north_top  [dict get $rows $north_bottom]

set south_band_y    [expr {($core_ylo + $south_bottom) / 2}]
set south_channel_y [expr {($south_top + $middle_bottom) / 2}]
set north_channel_y [expr {($middle_top + $north_bottom) / 2}]
set north_band_y    [expr {($north_top + $core_yhi) / 2}]

# The empty column between two macros of the middle row nearest the core's
# middle carries the vertical spine.
set spans {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[clock_tree::um [$box yMin]] < $middle_top && [clock_tree::um [$box yMax]] > $middle_bottom} {
    lappend spans [list [clock_tree::um [$box xMin]] [clock_tree::um [$box xMax]]]
  }
}
set spans [lsort -real -index 0 $spans]
set middle_x [expr {($core_xlo + $core_xhi) / 2}]
set column_x {}
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low - $reach >= 5.0} {
    set x [expr {($low + $reach) / 2}]
    if {$column_x eq "" || abs($x - $middle_x) < abs($column_x - $middle_x)} {
      set column_x $x
    }
  }
  set reach [expr {max($reach, $high)}]
}
if {$column_x eq ""} {
  error "clock_tree: no empty column in the middle row"
}

set strip_xlo {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {abs([clock_tree::um [$box yMin]] - $north_bottom) < 0.01} {
    set x [clock_tree::um [$box xMax]]
    if {$strip_xlo eq "" || $x > $strip_xlo} { set strip_xlo $x }
  }
}

set south_row_xlo {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {abs([clock_tree::um [$box yMin]] - $south_bottom) < 0.01} {
    set x [clock_tree::um [$box xMin]]
    if {$south_row_xlo eq "" || $x < $south_row_xlo} { set south_row_xlo $x }
  }
}

set clock_net [$clock_tree::block findNet clk]
set clock_port [$clock_tree::block findBTerm clk]
if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
  error "clock_tree: no clk port or net"
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [clock_tree::um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

puts [format "clock_tree: rows at %.2f %.2f %.2f, channels at %.2f %.2f, bands at %.2f %.2f, column at %.2f" \
  $south_bottom $middle_bottom $north_bottom $south_channel_y $north_channel_y $south_band_y $north_band_y $column_x]

# ----------------------------------------------------------------------------
# Trunk and spines
# ----------------------------------------------------------------------------
# The root stands beside the port, west of the middle row. The trunk runs up
# to the south channel and east along it to the column, where it splits
# north to the north channel, south to the south band and east along the
# south channel, each run continued by repeaters. The north channel west of
# the column is fed up the space west of the middle row instead, the
# shorter way to the western tiles and lane ports. Tiles and taps hang on
# the nearest node, so that their clock paths share the trunk.
set spacing     $::env(CLOCK_SPINE_SPACING)
set spine_cell  $::env(CLOCK_SPINE_BUFFER)
set root_cell   $::env(CLOCK_ROOT_BUFFER)
set edge_margin $::env(CLOCK_SPINE_EDGE)

proc clock_tree::add_node {name x y parent} {
  variable nodes
  dict set nodes $name [dict create at [list $x $y] parent $parent]
}

# Repeaters along a channel or band from a node, every spacing, to a limit
proc clock_tree::spine {prefix from x y limit spacing} {
  set step [expr {$limit < $x ? -$spacing : $spacing}]
  set side [expr {$limit < $x ? "west" : "east"}]
  set parent $from
  set count 0
  for {set at [expr {$x + $step}]} {($limit - $at) * $step >= 0} {set at [expr {$at + $step}]} {
    incr count
    add_node ${prefix}${side}_$count $at $y $parent
    set parent ${prefix}${side}_$count
  }
}

set root_x [expr {$core_xlo + 3.0}]
clock_tree::add_node root $root_x $port_y {}

set rise [expr {abs($south_channel_y - $port_y)}]
set trunk_length [expr {$rise + $column_x - $root_x}]
set trunk_steps [expr {int(ceil($trunk_length / $spacing))}]
set parent root
for {set step 1} {$step < $trunk_steps} {incr step} {
  set along [expr {$step * $trunk_length / $trunk_steps}]
  if {$along <= $rise} {
    set point [list $root_x [expr {$port_y + ($south_channel_y > $port_y ? $along : -$along)}]]
  } else {
    set point [list [expr {$root_x + $along - $rise}] $south_channel_y]
  }
  clock_tree::add_node trunk_$step {*}$point $parent
  set parent trunk_$step
}
clock_tree::add_node center $column_x $south_channel_y $parent
clock_tree::add_node north $column_x $north_channel_y center
clock_tree::add_node south $column_x $south_band_y center
clock_tree::add_node west $root_x $north_channel_y root


set east_limit [expr {$core_xhi - $edge_margin}]
clock_tree::spine north_ north $column_x $north_channel_y $east_limit $spacing
clock_tree::spine south_ south $column_x $south_band_y $east_limit $spacing
clock_tree::spine south_ south $column_x $south_band_y [expr {$south_row_xlo + $edge_margin}] $spacing
clock_tree::spine center_ center $column_x $south_channel_y $east_limit $spacing
clock_tree::spine west_ west $root_x $north_channel_y [expr {$column_x - $spacing / 2}] $spacing

# The strip east of the north row gets a node of its own at its west side,
# and its taps stand beside that node, so that only one clock net crosses
# the strip's busy south edge. The node's parent is chosen below.
set strip_at [list [expr {$strip_xlo + $edge_margin / 2}] [expr {($north_bottom + $north_top) / 2}]]
clock_tree::add_node strip {*}$strip_at {}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------
# Each tile's clock pin gets a driver of its own just outside the tile. The
# lane port registers in the north band get taps spread along it; the stub
# port registers, the clock gates and the other registers get one tap each
# for the spine node they are nearest to.
set tile_cell $::env(CLOCK_TILE_BUFFER)
set tap_cell  $::env(CLOCK_TAP_BUFFER)
set band_taps $::env(CLOCK_BAND_TAPS)

set tile_drivers {}
set groups {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq "tmc_tile"} {
    lassign [clock_tree::location $iterm] x y
    set pin_box [$iterm getBBox]
    set pin_y [clock_tree::um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set pin_x [clock_tree::um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set tile_box [$inst getBBox]
    set outside [expr {$pin_y < $y ? $pin_y - 1.5 : $pin_y + 1.5}]
    dict set tile_drivers $name [list $iterm $pin_x $outside]
    continue
  }
  if {[$master isBlock]} {
    error "clock_tree: unexpected macro clock pin $name"
  }
  set point [clock_tree::location $iterm]
  if {[string match u_lane_in* $name]} {
    set slot [expr {int(([lindex $point 0] - $core_xlo) / ($core_xhi - $core_xlo) * $band_taps)}]
    set slot [expr {min(max($slot, 0), $band_taps - 1)}]
    dict lappend groups band_$slot $iterm
    continue
  }
  if {[string match u_stub_rx* $name]} {
    set kind port
  } elseif {[string match ICG* [$master getName]]} {
    set kind gates
  } else {
    set kind registers
  }
  dict lappend groups ${kind}_[clock_tree::sink_node $point] $iterm
}

# The strip's branch, too, rises from the south channel's spine over tile
# 4 rather than along the north channel's east end.
dict set clock_tree::nodes strip parent [clock_tree::south_channel_node $strip_at]

# ----------------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------------
set tree_cells {}
set attach {}

# A tap hangs on the node nearest the middle of its group (the sink nearest
# the centroid, or the middle of its share of the band) and stands beside
# that node, so that the node drives no long wire to it; the leaf tree
# under the tap spans the way to its sinks.
foreach group [lsort [dict keys $groups]] {
  set sinks [dict get $groups $group]
  if {[string match band_* $group]} {
    set slot [string range $group 5 end]
    set x [expr {$core_xlo + ($slot + 0.5) * ($core_xhi - $core_xlo) / $band_taps}]
    set at [list $x $north_band_y]
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [clock_tree::location $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set at {}
    foreach iterm $sinks {
      set point [clock_tree::location $iterm]
      set d [clock_tree::distance $point $centroid]
      if {$at eq "" || $d < $best} {
        set at $point
        set best $d
      }
    }
  }
  set node [clock_tree::sink_node $at]
  set tap [clock_tree::add_buffer clk_tap_$group $tap_cell {*}[dict get $clock_tree::nodes $node at]]
  set net [[clock_tree::signal_pin $tap OUTPUT] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_cells $tap
  dict lappend attach $node [clock_tree::signal_pin $tap INPUT]
  puts [format "clock_tree: tap %-32s %5d sinks about %7.2f %7.2f, on node %s" \
    clk_tap_$group [llength $sinks] {*}$at $node]
}

dict for {tile entry} $tile_drivers {
  lassign $entry iterm x y
  set driver [clock_tree::add_buffer clk_tile_[string range $tile 7 end] $tile_cell $x $y]
  $iterm disconnect
  $iterm connect [[clock_tree::signal_pin $driver OUTPUT] getNet]
  lappend tree_cells $driver
  set node [clock_tree::bridge [clock_tree::tile_node $x $y] [list $x $y] [$driver getName]]
  dict lappend attach $node [clock_tree::signal_pin $driver INPUT]
  puts [format "clock_tree: driver %-25s at %7.2f %7.2f" [$driver getName] $x $y]
}

# Nodes that drive nothing are dropped. The others drive their taps,
# drivers and the next nodes; the root takes the port.
set pruned 1
while {$pruned} {
  set pruned 0
  set parents [lmap node [dict values $clock_tree::nodes] {dict get $node parent}]
  foreach name [dict keys $clock_tree::nodes] {
    if {$name ne "root" && $name ni $parents && ![dict exists $attach $name]} {
      set clock_tree::nodes [dict remove $clock_tree::nodes $name]
      set pruned 1
    }
  }
}
foreach name [dict keys $clock_tree::nodes] {
  set parent [dict get $clock_tree::nodes $name parent]
  if {$parent ne ""} {
    dict set clock_tree::nodes $name parent \
      [clock_tree::bridge $parent [dict get $clock_tree::nodes $name at] $name]
  }
}
dict for {name node} $clock_tree::nodes {
  set cell [expr {$name eq "root" ? $root_cell : $spine_cell}]
  set inst [clock_tree::add_buffer clk_node_$name $cell {*}[dict get $node at]]
  dict set clock_tree::nodes $name inst $inst
  lappend tree_cells $inst
}
dict for {name node} $clock_tree::nodes {
  set inst [dict get $node inst]
  set net [[clock_tree::signal_pin $inst OUTPUT] getNet]
  set parent [dict get $node parent]
  set input [clock_tree::signal_pin $inst INPUT]
  if {$parent eq ""} {
    $input connect $clock_net
  } else {
    $input connect [[clock_tree::signal_pin [dict get $clock_tree::nodes $parent inst] OUTPUT] getNet]
  }
  if {[dict exists $attach $name]} {
    foreach load [dict get $attach $name] {
      $load connect $net
    }
  }
  puts [format "clock_tree: node %-18s at %7.2f %7.2f from %s" $name {*}[dict get $node at] \
    [expr {$parent eq "" ? "clk" : $parent}]]
}

set remaining [llength [$clock_net getITerms]]
if {$remaining != 1} {
  error "clock_tree: clk still reaches $remaining pins"
}

# The tree builder would otherwise size or remove the hand-placed cells.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Only the taps' nets, the nets behind clock gates and the configuration
# clock get trees; the trunk, spines and tile drivers stay as placed.
set leaf_nets {}
foreach inst $tree_cells {
  if {[string match clk_tap_* [$inst getName]]} {
    lappend leaf_nets [[[clock_tree::signal_pin $inst OUTPUT] getNet] getName]
  }
}
foreach inst [$clock_tree::block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[clock_tree::signal_pin $inst OUTPUT] getNet] getName]
  }
}
lappend leaf_nets cfg_clk
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets {*}$::env(CLOCK_LEAF_ARGS)]
puts "clock_tree: [llength $tree_cells] cells placed, [llength $leaf_nets] nets left to the tree builder"
