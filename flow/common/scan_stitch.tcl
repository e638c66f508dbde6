# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Pins are placed with the floorplan, so the stock flow skips its own
# placement before this hook. A quick wire-length placement gives the order;
# the timed placement that follows starts afresh.
set placed 0
set total  0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } { continue }
  incr total
  if { [$inst isPlaced] } { incr placed }
}
if { $placed < $total / 2 } {
  global_placement -density [place_density_with_lb_addon]
}

# ----------------------------------------------------------------------------
# Scan flops and their clock domains
# ----------------------------------------------------------------------------
# A domain is named by the port its clock comes from, traced back through
# buffers, inverters and clock gates.
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" } { set input $iterm ; break }
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" } { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } { error "scan_stitch: [$inst getName] has no clock" }
  set port [clock_port $clock_net]
  if { $port eq "" } { error "scan_stitch: no clock port found for [$inst getName]" }
  dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain takes a vertical strip of its domain with an equal share of the
# flops. Inside a strip a walk climbs the left half and comes down the right
# half, in bands of eight rows taken alternately left and right, so that it
# starts and ends at the edge that holds the scan ports. The chain then
# follows the walk one clock branch at a time.
set band [expr { 8 * 270 * $dbu / 1000 }]

proc sort_by { index list } {
  return [lsort -integer -index $index $list]
}

proc serpentine { items upward band } {
  set bands {}
  foreach item $items {
    dict lappend bands [expr { [lindex $item 2] / $band }] $item
  }
  set order [lsort -integer [dict keys $bands]]
  if { !$upward } { set order [lreverse $order] }
  set result {}
  set rightward 1
  foreach key $order {
    set row [sort_by 1 [dict get $bands $key]]
    if { !$rightward } { set row [lreverse $row] }
    lappend result {*}$row
    set rightward [expr { !$rightward }]
  }
  return $result
}

# Flops behind one clock gate share the end of the tree, so a shift between
# them needs little hold padding; a shift across gates meets the skew and
# derates of two branches. Each branch is walked whole, and the branches in
# the order of their mean place along the walk.
proc by_clock_branch { order } {
  set branches {}
  set rank 0
  foreach item $order {
    set net [[[lindex $item 0] findITerm CLK] getNet]
    dict lappend branches [$net getName] $item
    dict incr ranks [$net getName] $rank
    incr rank
  }
  set keys {}
  dict for { name items } $branches {
    lappend keys [list $name [expr { double([dict get $ranks $name]) / [llength $items] }]]
  }
  set result {}
  foreach key [lsort -real -index 1 $keys] {
    lappend result {*}[dict get $branches [lindex $key 0]]
  }
  return $result
}

proc split_even { items count } {
  set parts {}
  set size [llength $items]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $size / $count }]
    set last  [expr { ($k + 1) * $size / $count - 1 }]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# A port that is not placed yet gives no place; the chain then starts at the
# lower end of its walk.
proc port_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } { error "scan_stitch: no port $name" }
  set placed 0
  foreach pin [$bterm getBPins] {
    if { [$pin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER} } { set placed 1 }
  }
  if { !$placed } { return {} }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set die [$block getDieArea]
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain domain in_port out_port
  dict lappend chains_of $domain [list $in_port $out_port]
}
foreach domain [dict keys $domains] {
  if { ![dict exists $chains_of $domain] } {
    error "scan_stitch: no chain is given for the clock $domain"
  }
}

set stitched {}
dict for { domain ports } $chains_of {
  if { ![dict exists $domains $domain] } { error "scan_stitch: no scan flops on the clock $domain" }
  set items {}
  foreach inst [dict get $domains $domain] {
    lappend items [list $inst {*}[centre $inst]]
  }
  set strips [split_even [sort_by 1 $items] [llength $ports]]
  foreach strip $strips port_pair $ports {
    lassign $port_pair in_port out_port
    set port [port_centre $in_port]
    set upward 1
    if { $port ne "" } {
      set upward [expr { [lindex $port 1] < ([$die yMin] + [$die yMax]) / 2 }]
    }
    lassign [split_even [sort_by 1 $strip] 2] left right
    set order [concat [serpentine $left $upward $band] [serpentine $right [expr { !$upward }] $band]]
    set order [by_clock_branch $order]
    # The end nearer the input port starts the chain.
    if { $port ne "" } {
      lassign $port px py
      lassign [lrange [lindex $order 0] 1 2] fx fy
      lassign [lrange [lindex $order end] 1 2] lx ly
      if { abs($fx - $px) + abs($fy - $py) > abs($lx - $px) + abs($ly - $py) } {
        set order [lreverse $order]
      }
    } else {
      puts "scan_stitch: $in_port is not placed yet, so the chain starts at the foot of its strip"
    }
    lappend stitched [list $domain $in_port $out_port [lmap item $order { lindex $item 0 }]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop shifts the inverse of its neighbour; the
# chain list says so for the shift simulation.
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie cell, and any buffer that
# synthesis put between it and the port, goes once nothing else reads it.
proc constant_driver { net } {
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } { return 0 }
    set master [[$driver getInst] getMaster]
    if { [string match TIE* [$master getName]] } { return 1 }
    if { ![string match BUF* [$master getName]] } { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } { return 0 }
  }
}

proc remove_unread { net } {
  while { $net ne "NULL" } {
    set driver [driver_iterm $net]
    if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } { return }
    set next NULL
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if { $input ne "NULL" } { set next [$input getNet] }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc free_output_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } { return }
  if { ![constant_driver $net] } {
    error "scan_stitch: $name is not tied low in the netlist"
  }
  $bterm disconnect
  remove_unread $net
}

foreach chain $stitched {
  lassign $chain domain in_port out_port flops
  set previous [port_net $in_port]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { error "scan_stitch: [$inst getName] is stitched already" }
    $si connect $previous
    set previous [output_net $inst]
  }
  free_output_port $out_port
  [$block findBTerm $out_port] connect $previous
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Groups of up to 24 flops, taken in chain order so that each group is
# compact, get a buffer at their centre; the buffers are grouped again until
# the port drives at most 24 loads. The clock gates' test enables stay on the
# port.
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
if { $buffer_master eq "NULL" } { error "scan_stitch: no BUFx4_ASAP7_75t_L" }

set loads {}
foreach chain $stitched {
  foreach inst [lindex $chain 3] { lappend loads [$inst findITerm SE] }
}
set level 0
while { [llength $loads] > $fanout } {
  set drivers {}
  set index 0
  for { set first 0 } { $first < [llength $loads] } { incr first $fanout } {
    set group [lrange $loads $first [expr { $first + $fanout - 1 }]]
    set name "scan_en_tree_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
    set sx 0
    set sy 0
    foreach iterm $group {
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    incr index
  }
  set loads $drivers
  incr level
}
set root [port_net scan_en]
foreach iterm $loads { $iterm connect $root }

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
set list_file [open $::env(SCAN_CHAIN_FILE) w]
puts $list_file "# chain\tposition\tinstance\tclock\tscan_in\tscan_out"
puts $list_file "# Each flop holds the inverse of the one before it (SDFH drives QN only)."
set index 0
foreach chain $stitched {
  lassign $chain domain in_port out_port flops
  set position 0
  foreach inst $flops {
    puts $list_file "$index\t$position\t[string map {\\ {}} [$inst getName]]\t$domain\t$in_port\t$out_port"
    incr position
  }
  puts "scan_stitch: chain $index on $domain, $in_port to $out_port, [llength $flops] flops"
  incr index
}
close $list_file
