# ============================================================================
# clock_balance.tcl : delay cells ahead of early taps and tile drivers
# ============================================================================

# Every group of the core clock is brought to one arrival at the slow
# corner: the registers under each tap, and each tile's registers, reached
# through its clock pin and its own insertion delay. The lane and stub port
# registers are aimed earlier by CLOCK_PORT_LEAD_PS, so that their hold
# against the inputs' zero minimum delay needs no delay cells. The tiles are
# aimed at the mean of the top's registers, the reference of the port
# budgets, so that flat timing sees the same mean.
namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

proc clock_balance::signal_pin {inst direction} {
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

# The tap above a register's clock pin, through the leaf tree and gates
proc clock_balance::tap_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[string match clk_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [signal_pin $inst INPUT]
  }
  return ""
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
  set net [odb::dbNet_create $block $name]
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
set tile_insertion [string trim [exec cat $::env(TILE_CLOCK_FILE)]]
if {![string is double -strict $tile_insertion] || $tile_insertion <= 0} {
  error "clock_balance: no tile insertion delay in $::env(TILE_CLOCK_FILE)"
}
set lead $::env(CLOCK_PORT_LEAD_PS)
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
    dict lappend groups $tap [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {tap values} $groups {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    dict set means $tap [list [expr {$sum / [llength $values]}] [llength $values]]
  }
  return $means
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The aim is set in the first round and kept, so that a cell that delays
# more than its estimate leaves its own group late rather than raising the
# others. Estimates are then the mean of what each kind of cell measured,
# and the newest cell of a group that ends late, or early by less than a
# cell, is resized to come nearest the aim.
set estimates {}
foreach {cell delay} $delay_cells {
  dict set estimates $cell $delay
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
      dict lappend measured $cell [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  dict for {cell delays} $measured {
    dict set estimates $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set sizes [lmap {cell delay} [lsort -stride 2 -index 1 -real $estimates] {set cell}]
  puts "clock_balance: round $round delay estimates [lmap cell $sizes {format {%s %.1f} $cell [dict get $estimates $cell]}]"
  set means [clock_balance::arrivals]

  # The latest group sets the aim, the port groups lead ahead of it, and
  # the tiles are aimed at the mean of the top's registers.
  set registers 0
  set port_registers 0
  set latest -1e9
  dict for {tap entry} $means {
    lassign $entry mean count
    set port [expr {[string match clk_tap_band_* $tap] || [string match clk_tap_port_* $tap]}]
    incr registers $count
    if {$port} {
      incr port_registers $count
    }
    set latest [expr {max($latest, $mean + ($port ? $lead : 0))}]
  }
  set port_share [expr {double($port_registers) / $registers}]
  set tiles {}
  foreach pin [get_pins u_tile_*/clk] {
    set arrival [expr {[get_property $pin arrival_max_rise] + $tile_insertion}]
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict set tiles [[$driver getInst] getName] $arrival
    set latest [expr {max($latest, $arrival + $lead * $port_share)}]
  }
  if {$aim eq ""} {
    set aim $latest
  }

  set early {}
  dict for {tap entry} $means {
    lassign $entry mean count
    set port [expr {[string match clk_tap_band_* $tap] || [string match clk_tap_port_* $tap]}]
    dict set early $tap [expr {$aim - ($port ? $lead : 0) - $mean}]
  }
  dict for {driver arrival} $tiles {
    dict set early $driver [expr {$aim - $lead * $port_share - $arrival}]
  }

  set changes 0
  set picks {}
  dict for {name short} $early {
    puts [format "clock_balance: round %d %-32s %6.1f ps early" $round $name $short]
    if {abs($short) < $tolerance || [dict exists $settled $name]} {
      continue
    }
    set pick ""
    foreach cell $sizes {
      if {[dict get $estimates $cell] <= $short} {
        set pick $cell
      }
    }
    if {$pick eq "" && $short > [dict get $estimates [lindex $sizes 0]] / 2} {
      set pick [lindex $sizes 0]
    }
    if {$pick ne ""} {
      dict set picks $name $pick
      continue
    }

    # Less than a cell early, or late: the newest delay cell of the group,
    # or else the group's own tap or driver, steps one size toward the aim
    # (the tap and driver sizes are listed from the fastest). A size that
    # the group has had before is not taken again; the group then keeps the
    # nearer of the two.
    if {[dict exists $added $name]} {
      set adjusted [$clock_balance::block findInst [lindex [dict get $added $name] end]]
      set ladder $sizes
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
  puts [format "clock_balance: round %d aim %.1f ps, latest %.1f ps, %d cells resized, %d groups to delay" \
    $round $aim $latest $changes [dict size $picks]]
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
