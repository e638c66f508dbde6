# ============================================================================
# clock_balance.tcl : delay cells ahead of early taps and tile drivers
# ============================================================================

# Every group of the core clock is brought to one arrival: the registers
# under each tap, and each tile's registers, reached through its clock pin
# and its own insertion delay. Groups are judged at both corners, because
# wire, delay cells and the tiles' own trees do not scale alike between
# them: balanced at the slow corner alone, the lane port taps spread over
# 55 ps at the fast one (trial k6). The lane and stub port registers are
# aimed earlier by CLOCK_PORT_LEAD_PS at the slow corner, so that their
# hold against the inputs' zero minimum delay needs less delay. The tiles
# are aimed at the mean of the top's registers, the reference of the port
# budgets, so that flat timing sees the same mean.
namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

proc clock_balance::signal_pin {inst direction} {
  if {$direction eq "INPUT"} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return $clock
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      if {$direction eq "OUTPUT" || [$mterm getName] eq "CLK" || [llength [$inst getITerms]] <= 4} {
        return $iterm
      }
    }
  }
  error "clock_balance: [$inst getName] has no $direction clock pin"
}

# The group of a register's clock pin: the clock gate nearest above it, or
# else the tap above it, through the leaf tree. Each gated leaf tree is a
# group of its own, since the tree builder does not balance gated branches
# against each other (669 to 744 ps at SS on run top-9).
proc clock_balance::tap_of {iterm} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[string match clk_tap_* [$inst getName]]} {
      return [expr {$gate ne "" ? $gate : [$inst getName]}]
    }
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set iterm [signal_pin $inst INPUT]
  }
  return ""
}

# A cell's delay as each kind of group counts it, in ps at the slow corner
proc clock_balance::effective {estimate kind ratio} {
  lassign $estimate slow fast
  switch $kind {
    registers - gated { return $slow }
    port      { return [expr {$fast / $ratio}] }
    default   { return [expr {($slow + $fast / $ratio) / 2}] }
  }
}

# A delay cell between a tree cell's input and the net that drives it
proc clock_balance::delay_before {inst cell round} {
  variable block
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock_balance: no master $cell"
  }
  set input [signal_pin $inst INPUT]
  set name [$inst getName]_delay_$round
  set delay [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set source [$input getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  [signal_pin $delay INPUT] connect $source
  [signal_pin $delay OUTPUT] connect $net
  $input connect $net
  $inst setDoNotTouch $held
  set location [$inst getLocation]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  return $name
}

# ----------------------------------------------------------------------------
# Arrivals by group
# ----------------------------------------------------------------------------
# The tile's mean insertion, late at the slow corner and early at the fast
# one, as its views give them
proc clock_balance::tile_insertion {file index} {
  set values [string trim [exec cat $file]]
  set value [lindex $values $index]
  if {[llength $values] != 2 || ![string is double -strict $value] || $value <= 0} {
    error "clock_balance: no tile insertion delay in $file"
  }
  return $value
}
lassign $::env(TILE_CLOCK_FILES) slow_file fast_file
set tile_slow [clock_balance::tile_insertion $slow_file 0]
set tile_fast [clock_balance::tile_insertion $fast_file 1]
set lead $::env(CLOCK_PORT_LEAD_PS)
set port_bound $::env(CLOCK_PORT_BOUND_PS)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)

# Delay cells with their delay at the slow corner into a tree cell, in ps
set delay_cells $::env(CLOCK_DELAY_CELLS)

proc clock_balance::arrivals {} {
  variable block
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set tap [tap_of $iterm]
    if {$tap eq ""} {
      error "clock_balance: no tap above [get_full_name $pin]"
    }
    dict lappend groups $tap [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set means {}
  dict for {tap values} $groups {
    set slow 0.0
    set fast 0.0
    foreach value $values {
      set slow [expr {$slow + [lindex $value 0]}]
      set fast [expr {$fast + [lindex $value 1]}]
    }
    set count [llength $values]
    dict set means $tap [list [expr {$slow / $count}] [expr {$fast / $count}] $count]
  }
  return $means
}

# The constraints are read with the wires estimated, since the budgets'
# reference register is chosen by its clock arrival when they are read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The aims are set in the first round and kept, so that a cell that delays
# more than its estimate leaves its own group late rather than raising the
# others. The estimates are then the mean of what each kind of cell
# measured at each corner.
set estimates {}
foreach {cell delay} $delay_cells {
  dict set estimates $cell [list $delay [expr {$delay / 2.0}]]
}
set trim_cells $::env(CLOCK_TRIM_CELLS)
set added {}
set tried {}
set settled {}
set aim ""

for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set measured {}
  dict for {group names} $added {
    foreach name $names {
      set cell [[[$clock_balance::block findInst $name] getMaster] getName]
      set output [get_pins $name/Y]
      set input [get_pins $name/A]
      dict lappend measured $cell [list \
        [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
        [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
    }
  }
  dict for {cell delays} $measured {
    set slow [expr {[tcl::mathop::+ {*}[lmap delay $delays {lindex $delay 0}]] / [llength $delays]}]
    set fast [expr {[tcl::mathop::+ {*}[lmap delay $delays {lindex $delay 1}]] / [llength $delays]}]
    dict set estimates $cell [list $slow $fast]
  }
  set sizes [lsort -command {apply {{a b} {
    upvar estimates estimates
    expr {[lindex [dict get $estimates $a] 0] < [lindex [dict get $estimates $b] 0] ? -1 : 1}
  }}} [dict keys $estimates]]
  puts "clock_balance: round $round delay estimates [lmap cell $sizes {format {%s %.1f/%.1f} $cell {*}[dict get $estimates $cell]}]"
  set means [clock_balance::arrivals]

  # Each group at both corners: late at the slow one, early at the fast
  # one. The other registers' taps are judged at the slow corner, where
  # setup binds between them. The port taps are judged at the fast one,
  # where their lead serves hold, aimed at the mean of all the top's
  # registers less the lead scaled to that corner, but delayed further
  # where they would lie more than CLOCK_PORT_BOUND_PS ahead of the mean at
  # the slow corner (port registers must stay within 48 ps of it at every
  # corner). The tiles are aimed at the mean at both corners, and judged by
  # the mean of the two errors.
  set registers 0
  set port_registers 0
  set sum_slow 0.0
  set sum_fast 0.0
  set groups {}
  dict for {tap entry} $means {
    lassign $entry slow fast count
    set kind [expr {[string match clk_tap_band_* $tap] || [string match clk_tap_port_* $tap] ? "port" : "registers"}]
    if {![string match clk_tap_* $tap]} {
      set kind gated
    }
    incr registers $count
    if {$kind eq "port"} {
      incr port_registers $count
    }
    set sum_slow [expr {$sum_slow + $slow * $count}]
    set sum_fast [expr {$sum_fast + $fast * $count}]
    dict set groups $tap [list $kind $slow $fast]
  }
  set mean_slow [expr {$sum_slow / $registers}]
  set mean_fast [expr {$sum_fast / $registers}]
  foreach pin [get_pins u_tile_*/clk] {
    set slow [expr {[get_property $pin arrival_max_rise] + $tile_slow}]
    set fast [expr {[get_property $pin arrival_min_rise] + $tile_fast}]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict set groups [[$driver getInst] getName] [list tile $slow $fast]
  }

  # The aim of the other registers is set in the first round by the latest
  # of them, or by the latest tile less the mean's distance from the aim.
  if {$aim eq ""} {
    set ratio [expr {$mean_fast / $mean_slow}]
    set aim_offset [expr {double($port_registers) / $registers * $lead}]
    set aim -1e9
    dict for {name entry} $groups {
      lassign $entry kind slow fast
      if {$kind eq "registers"} {
        set aim [expr {max($aim, $slow)}]
      } elseif {$kind eq "tile"} {
        set aim [expr {max($aim, $slow + $aim_offset)}]
      }
    }
  }
  set aim_offset [expr {$aim - $mean_slow}]
  set early {}
  set errors {}
  dict for {name entry} $groups {
    lassign $entry kind slow fast
    set early_slow [expr {$mean_slow - $slow}]
    set early_fast [expr {$mean_fast - $fast}]
    switch $kind {
      registers - gated {
        set early_slow [expr {$aim - $slow}]
        set short $early_slow
      }
      port {
        set early_fast [expr {$early_fast - $lead * $ratio}]
        set short [expr {max($early_fast / $ratio, $early_slow - $port_bound)}]
      }
      tile {
        set short [expr {($early_slow + $early_fast / $ratio) / 2}]
      }
    }
    dict set early $name $short
    dict set errors $name [list $kind $early_slow $early_fast]
  }

  set changes 0
  set picks {}
  dict for {name short} $early {
    lassign [dict get $errors $name] kind early_slow early_fast
    puts [format "clock_balance: round %d %-32s %6.1f ps early (slow %6.1f, fast %6.1f)" \
      $round $name $short $early_slow $early_fast]
    if {abs($short) < $tolerance} {
      continue
    }
    set pick ""
    set smallest ""
    foreach cell $sizes {
      set delay [clock_balance::effective [dict get $estimates $cell] $kind $ratio]
      if {$delay <= $short && ($pick eq "" || $delay > $pick_delay)} {
        set pick $cell
        set pick_delay $delay
      }
      if {$smallest eq "" || $delay < $smallest_delay} {
        set smallest $cell
        set smallest_delay $delay
      }
    }
    if {$pick eq "" && $short > $smallest_delay / 2} {
      set pick $smallest
    }
    if {$pick ne ""} {
      dict set picks $name $pick
      continue
    }
    if {[dict exists $settled $name]} {
      continue
    }

    # Less than a cell early, or late: the newest delay cell of the group,
    # or else the group's own tap or driver, steps one size toward the aim
    # (the tap and driver sizes are listed from the fastest). A size that
    # the group has had before is not taken again; the group then keeps the
    # nearer of the two.
    if {[dict exists $added $name]} {
      set adjusted [$clock_balance::block findInst [lindex [dict get $added $name] end]]
      set ladder [lsort -command [list apply {{estimates kind ratio a b} {
        expr {[clock_balance::effective [dict get $estimates $a] $kind $ratio] <
              [clock_balance::effective [dict get $estimates $b] $kind $ratio] ? -1 : 1}
      }} $estimates $kind $ratio] $sizes]
    } else {
      set adjusted [$clock_balance::block findInst $name]
      set ladder $trim_cells
    }
    set current [[$adjusted getMaster] getName]
    set size [lsearch $ladder $current]
    if {$size < 0} {
      dict set settled $name 1
      continue
    }
    set next [lindex $ladder [expr {$short > 0 ? $size + 1 : $size - 1}]]
    dict lappend tried $name [list $current $short]
    set seen [lsearch -index 0 -exact [dict get $tried $name] $next]
    if {$next eq "" || $seen >= 0} {
      if {$seen >= 0 && abs([lindex [dict get $tried $name] $seen 1]) < abs($short)} {
        set best $next
      } else {
        set best $current
      }
      dict set settled $name 1
    } else {
      set best $next
    }
    if {$best ne $current} {
      $adjusted setDoNotTouch 0
      $adjusted swapMaster [[ord::get_db] findMaster $best]
      $adjusted setDoNotTouch 1
      incr changes
    }
  }
  puts [format "clock_balance: round %d aim %.1f ps, mean %.1f ps slow, %.1f ps fast, %d cells resized, %d groups to delay" \
    $round $aim $mean_slow $mean_fast $changes [dict size $picks]]
  if {$changes == 0 && [dict size $picks] == 0} {
    break
  }
  if {$round == $::env(CLOCK_BALANCE_ROUNDS)} {
    puts "clock_balance: rounds used up"
    break
  }

  dict for {name pick} $picks {
    dict unset tried $name
    dict lappend added $name [clock_balance::delay_before [$clock_balance::block findInst $name] $pick $round]
  }
}
