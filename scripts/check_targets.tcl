# ============================================================================
# check_targets.tcl : placed design against floorplan and scan targets
# ============================================================================
# Environment: LEVEL (tmc_tile or tmc_top), DEF, LEFS (technology first),
# TOP_LAYER (the flow's highest routing layer). Prints one line per check
# and exits 1 if any check fails or cannot be made.

set level     $::env(LEVEL)
set failures  0
set checks    0

# Misses that stand open with their reason are the project's rows of
# signoff/pending ("LEVEL.CHECK reason", a key without a colon; keys with a
# colon are the sign-off command's). A listed check is reported as OPEN and
# not counted; a listed check that passes fails, so that the list stays true.
set open_misses [dict create]
set misses_file signoff/pending
if { [file exists $misses_file] } {
  set file [open $misses_file]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if { $line eq "" || [string match "#*" $line] } { continue }
    if { [string first : [lindex [split $line] 0]] >= 0 } { continue }
    if { ![regexp {^([a-z_]+)\.(\S+)\s+(.+)$} $line -> miss_level miss_check reason] } {
      puts "FAIL  pending                      unparsed line: $line"
      incr failures
      continue
    }
    if { $miss_level eq $level } { dict set open_misses $miss_check $reason }
  }
  close $file
}

proc report { ok name detail } {
  global failures checks open_misses
  incr checks
  set listed [dict exists $open_misses $name]
  if { $ok && $listed } {
    puts [format "FAIL  %-28s %s; listed as open but met: remove it from the misses" $name $detail]
    incr failures
  } elseif { $ok } {
    puts [format "PASS  %-28s %s" $name $detail]
  } elseif { $listed } {
    puts [format "OPEN  %-28s %s; open: %s" $name $detail [dict get $open_misses $name]]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set expected_layer [dict get {tmc_tile M6 tmc_top M7} $level]
report [expr { $::env(TOP_LAYER) eq $expected_layer }] routing_layer \
  "flow routes up to $::env(TOP_LAYER), target $expected_layer"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# The side of each pin is the die edge it lies on.
proc pin_side { bterm } {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [list \
        north [expr { [$die yMax] - $y }] \
        south [expr { $y - [$die yMin] }] \
        east  [expr { [$die xMax] - $x }] \
        west  [expr { $x - [$die xMin] }]]
      set best ""
      set least ""
      foreach { side distance } $distances {
        if { $least eq "" || $distance < $least } {
          set least $distance
          set best $side
        }
      }
      lappend sides $best
    }
  }
  return [lsort -unique $sides]
}

if { $level eq "tmc_tile" } {
  set side_rules {
    win_*         east
    trk_*         north
    xing_*        north
    par_w*        north
    par_addr*     north
    par_rdata*    south
    dup_*         north
    cand_*        south
    clk           south
    scan_*        south
  }
} else {
  set side_rules {
    trk_*   north
    stb_*   east
    cfg_*   east
    scan_*  east
    rst_n   east
    mu_*    south
  }
}

foreach { pattern side } $side_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } { continue }
    incr count
    set found [pin_side $bterm]
    if { $found ne $side } { lappend wrong "[$bterm getName]:$found" }
  }
  report [expr { $count > 0 && [llength $wrong] == 0 }] "pins $pattern" \
    "$count pins, target $side, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# The tile's stub broadcast is split by word: words 0 to 3 (stations 0 and
# 1) on the north edge, words 4 to 7 on the south edge.
if { $level eq "tmc_tile" } {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^stb_(data|valid)\[([0-9]+)\]$} [$bterm getName] -> bus bit] } { continue }
    incr count
    set word [expr { $bus eq "data" ? $bit / 32 : $bit }]
    set side [expr { $word < 4 ? "north" : "south" }]
    set found [pin_side $bterm]
    if { $found ne $side } { lappend wrong "[$bterm getName]:$found" }
  }
  report [expr { $count == 264 && [llength $wrong] == 0 }] "pins stb_*" \
    "$count pins, target north for words 0-3 and south for 4-7, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } { incr unplaced }
}
report [expr { $unplaced == 0 }] "pins placed" "$unplaced ports without a pin"

# ----------------------------------------------------------------------------
# Supplies and macros
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } { continue }
    if { [$iterm getNet] eq "NULL" } { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
report [expr { [llength $unconnected] == 0 }] "supplies connected" \
  "[llength $unconnected] supply pins without a net [lrange $unconnected 0 2]"

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED" } {
    lappend bad "[$macro getName]:[$macro getPlacementStatus]"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || \
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend bad "[$macro getName]:outside"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend bad "[$macro getName]:off-grid"
  }
  foreach other $macros {
    if { $other eq $macro } { continue }
    set obox [$other getBBox]
    if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && \
         [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
      lappend bad "[$macro getName]:overlaps:[$other getName]"
    }
  }
}
report [expr { [llength $bad] == 0 }] "macros legal" \
  "[llength $macros] macros, [llength $bad] placed outside, off the manufacturing grid, unfixed or overlapping [lrange $bad 0 2]"

# ----------------------------------------------------------------------------
# Utilization of the tile
# ----------------------------------------------------------------------------
# The target is the floorplan's: the synthesized cells, scan flops swapped
# in, over the core, 60% within one point. Cells that placement adds (taps,
# end caps, port buffers, repair buffers) are reported but not counted.
if { $level eq "tmc_tile" } {
  set added_patterns {TAP_* PHY_* input* output* rebuffer* place* split* wire* hold* fanout* clkbuf* clkload*}
  set synthesized_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [string match "*FILLER*" $name] || [string match "DECAP*" $name] } { continue }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    set placed_area [expr { $placed_area + $area }]
    set added 0
    foreach pattern $added_patterns {
      if { [string match $pattern [$inst getName]] } { set added 1 }
    }
    if { !$added } { set synthesized_area [expr { $synthesized_area + $area }] }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * $synthesized_area / $core_area }]
  set placed [expr { 100.0 * $placed_area / $core_area }]
  report [expr { abs($utilization - 60.0) <= 1.0 }] utilization \
    [format "%.1f%% synthesized, %.1f%% placed, of %.1f um2; target 60%% within 1 point" $utilization $placed $core_area]
}

# ----------------------------------------------------------------------------
# Top floorplan: outline, keep-out, macros, channels
# ----------------------------------------------------------------------------
if { $level eq "tmc_top" } {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr { $width / $height }]
  report [expr { abs($aspect - 1.6) <= 0.01 }] outline \
    [format "%.2f x %.2f um, aspect %.3f, target 1.6" $width $height $aspect]

  set keepout_x [expr { [$die xMin] + round(70.0 * $dbu) }]
  set keepout_y [expr { [$die yMin] + round(70.0 * $dbu) }]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] < $keepout_x && [$box yMin] < $keepout_y } { incr inside }
  }
  report [expr { $inside == 0 }] "keep-out cells" "$inside instances in the 70 x 70 um corner"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && \
         [$box xMax] >= $keepout_x && [$box yMax] >= $keepout_y } {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if { [lsearch -exact $blocked $layer] < 0 } { lappend missing $layer }
  }
  report [expr { [llength $missing] == 0 }] "keep-out routing" "layers not blocked: $missing"

  # Lane k sits at slot k of the ring; R0 in columns 0 and 2, MY in 1 and 3,
  # and the middle row is mirrored north to south (MX and R180).
  set slots {{0 0} {0 1} {0 2} {0 3} {1 3} {2 3} {2 2} {1 2} {1 1} {2 1} {2 0} {1 0}}
  set tile_x {}
  set tile_y {}
  for { set lane 0 } { $lane < 12 } { incr lane } {
    set tile [$block findInst u_tile_$lane]
    set ram  [$block findInst u_ram_$lane.u_ram]
    if { $ram eq "NULL" } { set ram [$block findInst u_ram_$lane/u_ram] }
    if { $tile eq "NULL" || $ram eq "NULL" } {
      report 0 "lane $lane macros" "u_tile_$lane or u_ram_$lane missing"
      continue
    }
    lassign [lindex $slots $lane] row column
    set mirrored [expr { $column % 2 == 1 }]
    set want [lindex {R0 MY MX R180} [expr { 2 * ($row == 1) + $mirrored }]]
    set tile_box [$tile getBBox]
    set ram_box  [$ram getBBox]
    set gap [expr { $mirrored ? [um [expr { [$tile_box xMin] - [$ram_box xMax] }]] \
                              : [um [expr { [$ram_box xMin] - [$tile_box xMax] }]] }]
    set ok [expr { [$tile getOrient] eq $want && [$ram getOrient] eq $want && $gap >= 0 && $gap <= 12.0 }]
    report $ok "lane $lane macros" \
      [format "slot (%d,%d), tile %s, SRAM %s, target %s, tile-to-SRAM gap %.2f um" \
        $row $column [$tile getOrient] [$ram getOrient] $want $gap]
    dict set tile_x $row $column [list [$tile_box xMin] [$tile_box xMax] [$ram_box xMin] [$ram_box xMax]]
    dict set tile_y $row $column [list [$tile_box yMin] [$tile_box yMax]]
  }

  # Channels: between the SRAMs of a pair, between pairs, and between rows.
  set widest 0.0
  foreach row {0 1 2} {
    if { ![dict exists $tile_x $row] } { continue }
    set columns [dict get $tile_x $row]
    if { [dict size $columns] != 4 } { continue }
    lassign [dict get $columns 0] - - ram0_lo ram0_hi
    lassign [dict get $columns 1] tile1_lo tile1_hi ram1_lo ram1_hi
    lassign [dict get $columns 2] tile2_lo - - -
    lassign [dict get $columns 3] - - ram3_lo -
    foreach gap [list [expr { $ram1_lo - $ram0_hi }] [expr { $tile2_lo - $tile1_hi }]] {
      set widest [expr { max($widest, [um $gap]) }]
    }
  }
  foreach { upper lower } {0 1 1 2} {
    foreach column {0 1 2 3} {
      if { ![dict exists $tile_y $upper $column] || ![dict exists $tile_y $lower $column] } { continue }
      lassign [dict get $tile_y $upper $column] upper_lo -
      lassign [dict get $tile_y $lower $column] - lower_hi
      set widest [expr { max($widest, [um [expr { $upper_lo - $lower_hi }]]) }]
    }
  }
  report [expr { $widest <= 12.0 }] channels [format "widest channel %.2f um, target 12 um at most" $widest]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each scan_in port must lead through scan flip-flops, joined SI to QN with
# at most buffers between them, to the scan_out port of the same index, and
# every flop of a chain must share one clock root.
proc clock_root { iterm } {
  set net [$iterm getNet]
  set seen 0
  while { $net ne "NULL" && $seen < 64 } {
    incr seen
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate }
    }
    if { $driver eq "" } { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" && \
           [lsearch -exact {CLK A} [[$pin getMTerm] getName]] >= 0 } {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# The next link of a chain: an SI pin on this net, or behind at most a few
# buffers, hold buffers and inverters that the placement's repair put on it.
proc next_link { net depth } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" [[$inst getMaster] getName]] } {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
      return [list port [$bterm getName]]
    }
  }
  if { $depth >= 16 } { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] ne "A" } { continue }
    if { ![string match "BUF*" $master] && ![string match "INV*" $master] && ![string match "HB*" $master] } { continue }
    set found [next_link [[$inst findITerm Y] getNet] [expr { $depth + 1 }]]
    if { [llength $found] } { return $found }
  }
  return {}
}

proc follow_chain { net } {
  set flops {}
  while { [llength $flops] < 100000 } {
    set link [next_link $net 0]
    if { [llength $link] == 0 } { return [list $flops ""] }
    lassign $link kind object
    if { $kind eq "port" } { return [list $flops $object] }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } { return [list $flops ""] }
  }
  return [list $flops ""]
}

set chained {}
set chain_count 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { $b getName }]] {
  if { ![regexp {^scan_in\[(\d+)\]$} $bterm -> index] } { continue }
  set port [$block findBTerm $bterm]
  set net [$port getNet]
  if { $net eq "NULL" } { continue }
  lassign [follow_chain $net] flops end
  if { [llength $flops] == 0 } { continue }
  incr chain_count
  set roots {}
  foreach flop $flops {
    dict set chained [$flop getName] 1
    lappend roots [clock_root [$flop findITerm CLK]]
  }
  set roots [lsort -unique $roots]
  set ok [expr { $end eq "scan_out\[$index\]" && [llength $roots] == 1 && [lindex $roots 0] ne "" }]
  report $ok "chain $index" "[llength $flops] flops, ends at '$end', clock roots: $roots"
}
set expected_chains [dict get {tmc_tile 2 tmc_top 2} $level]
report [expr { $chain_count == $expected_chains }] "chain count" "$chain_count chains of the level's own, target $expected_chains"

# Every flip-flop is on a chain except synchronizer first stages and the
# reset synchronizers, whose flops have an asynchronous reset.
set off_chain {}
set exempt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "DFF*" $master] && ![string match "SDF*" $master] } { continue }
  if { [dict exists $chained [$inst getName]] } { continue }
  if { [string match "*meta*" [$inst getName]] || [string match "DFFASR*" $master] } {
    incr exempt
    continue
  }
  lappend off_chain [$inst getName]
}
report [expr { [llength $off_chain] == 0 }] "flops on chains" \
  "[llength $off_chain] off any chain [lrange $off_chain 0 2], $exempt synchronizer stages exempt"

puts [format "%s: %d checks, %d failed, %d open" $level $checks $failures [dict size $open_misses]]
exit [expr { $failures > 0 ? 1 : 0 }]
