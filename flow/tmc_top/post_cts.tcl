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
  # The leaf net now also carries the SRAM's clock, some 130 um away. Where
  # the tree drove a tile's leaf with a delay cell to balance it, that cell
  # becomes a strong buffer: behind HB1xp67 the clock pins of tiles 5 and 6
  # saw 419 ps of slew at SS (run record "Top, the southern feeds and the
  # duplicate exchange of lanes 3 and 4"). Moving the SRAM's delay cell and
  # buffer to the tile's clock pin instead kept the leaf short but clocked
  # the tile earlier than its SRAM by the wire, and took about 2,900 more
  # hold buffers on the SRAMs' write data.
  set driver [[$leaf getFirstOutput] getInst]
  if {[string match HB* [[$driver getMaster] getName]]} {
    set strong [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)]
    if {$strong eq "NULL"} {
      error "post_cts: no master $::env(SRAM_LEAF_BUFFER)"
    }
    puts "post_cts: [$driver getName] ([[$driver getMaster] getName]) on [$leaf getName] becomes $::env(SRAM_LEAF_BUFFER)"
    $driver swapMaster $strong
  }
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

source [file join [file dirname [info script]] .. common post_cts.tcl]
