# ============================================================================
# post_cts.tcl : SRAM clock pins onto the register tree, then repair
# ============================================================================

# Each SRAM joins the leaf net that clocks its own tile, so that it is
# clocked with the tile that drives and reads it.
set block [ord::get_db_block]
set sram_clock_loads {}
foreach iterm $::sram_clock_pins {
  set name [[$iterm getInst] getName]
  if {![regexp {^\\?u_ram_([0-9]+)[./]} $name -> lane]} {
    error "post_cts: no lane in the SRAM name $name"
  }
  set tile [$block findInst u_tile_$lane]
  set leaf [[$tile findITerm clk] getNet]
  if {$leaf eq "NULL"} {
    error "post_cts: u_tile_$lane has no clock net"
  }
  $iterm connect $leaf
  lappend sram_clock_loads [list $lane "$name/[[$iterm getMTerm] getName]"]
  puts "post_cts: $name on [$leaf getName]"
}

# SRAM clock delay
# The SRAM model is typical only, so its read data come as early at the
# slow corner as at the typical one, while the tile's window registers take
# them behind the tile's own tree, which is slowest there. Clocked at the
# tile pin, the read data missed hold by about 60 ps at the slow corner on
# every bit (1,347 hold buffers in run top-5). A delay cell and a buffer in
# front of each SRAM clock pin move its edge later by about 95 ps at the
# slow corner and 40 ps at the fast one; the write side has over 100 ps of
# hold in hand and the read side over 300 ps of setup.
proc driver_of {pin} {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  return [[$driver getInst] getName]
}
set sram_clock_cells {}
foreach entry $sram_clock_loads {
  lassign $entry lane pin
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -buffer_name sram_clock_drive_$lane -net_name sram_clock_$lane
  set drive [driver_of $pin]
  insert_buffer -load_pins [get_pins $drive/A] -buffer_cell $::env(SRAM_CLOCK_DELAY) \
    -buffer_name sram_clock_delay_$lane -net_name sram_clock_delayed_$lane
  lappend sram_clock_cells $drive [driver_of $drive/A]
}
set_dont_touch [get_cells $sram_clock_cells]
puts "post_cts: SRAM clock cells $sram_clock_cells"

source [file join [file dirname [info script]] clock_balance.tcl]

# Port input buffers
# The lane and stub port registers lead the mean arrival, but their clock
# paths share only the root with the budgets' reference register, so the
# derates still leave them short of hold at the fast corner by about one
# delay cell. Each such port's input buffer takes the size that covers its
# shortfall, in place of a hold buffer of its own, in two passes, since the
# estimates are not exact. The constraints are read again first, since the
# budgets' reference register moved with the tree, with the wires
# estimated, since the reference is chosen by its clock arrival when they
# are read.
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set hold_cells $::env(PORT_HOLD_CELLS)
set sized {}
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  foreach pattern $::env(PORT_HOLD_PORTS) {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1} {
        continue
      }
      set buffer [[lindex $loads 0] getInst]
      set current [[$buffer getMaster] getName]
      if {![dict exists $hold_cells $current]} {
        continue
      }
      set short [expr {$::env(HOLD_SLACK_MARGIN) - [get_property [get_pins [$buffer getName]/Y] slack_min]}]
      if {$short <= 0} {
        continue
      }
      set pick $current
      foreach {cell delay} $hold_cells {
        set pick $cell
        if {$delay - [dict get $hold_cells $current] >= $short} {
          break
        }
      }
      if {$pick ne $current} {
        $buffer swapMaster [[ord::get_db] findMaster $pick]
        dict set sized [$buffer getName] $pick
      }
    }
  }
}
set sized [dict size $sized]
puts "post_cts: $sized port input buffers sized for hold"
source [file join [file dirname [info script]] .. common post_cts.tcl]
