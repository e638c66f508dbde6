# ============================================================================
# post_cts.tcl : SRAM clock pins onto the register tree, then repair
# ============================================================================

# Each SRAM joins the leaf net that clocks its own tile, so that it is
# clocked with the tile that drives and reads it.
set block [ord::get_db_block]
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
  puts "post_cts: $name on [$leaf getName]"
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
