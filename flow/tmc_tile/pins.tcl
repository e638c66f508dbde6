# ============================================================================
# pins.tcl : lane tile pins placed by interface
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# SRAM side (east, M4)
# ----------------------------------------------------------------------------
# The window SRAM stands east of the tile in R0 with all its pins on its west
# edge, centred on the tile's height. Each win_* pin sits at the height of the
# SRAM pin it meets, so the top joins them with straight M4 wires. The offset
# is a whole number of M4 tracks, which keeps both pin rows on the grid.
set sram [$db findMaster fakeram_256x128]
if { $sram eq "NULL" } { error "pins: the SRAM's LEF is not loaded" }
set sram_height [expr { double([$sram getHeight]) / $dbu }]
set sram_offset [expr { floor(($die_height - $sram_height) / 2 / 0.048) * 0.048 }]
puts [format "pins: SRAM bottom edge %.3f um above the tile's" $sram_offset]

set sram_pins {win_rdata rd_out win_wdata wd_in win_addr addr_in win_we we_in win_ce ce_in}
foreach { tile_bus sram_bus } $sram_pins {
  foreach name [port_names $tile_bus*] {
    regsub "^$tile_bus" $name $sram_bus mterm_name
    set mterm [$sram findMTerm $mterm_name]
    if { $mterm eq "NULL" } { error "pins: SRAM has no pin $mterm_name for $name" }
    set box [$mterm getBBox]
    set y [expr { $sram_offset + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Data interfaces (north, M5)
# ----------------------------------------------------------------------------
# West to east: results, duplicates, stubs, tracks, parameters. The tracks
# and the parameter bus end nearest the SRAM, which they address and load.
set north_groups {
  cand   {cand_count* cand_first* cand_valid cand_data*}
  dup    {dup_owned* dup_id* dup_quality* dup_cancel*}
  stb    {stb_valid* stb_data*}
  trk    {xing_sof trk_valid trk_data*}
  par    {par_wr par_addr* par_wdata* par_rdata*}
}

set north_total 0
foreach { group patterns } $north_groups {
  set members($group) {}
  foreach pattern $patterns { lappend members($group) {*}[port_names $pattern] }
  incr north_total [llength $members($group)]
}

set keepout 2.0
set usable  [expr { $die_width - 2 * $keepout }]
set begin   $keepout
foreach { group patterns } $north_groups {
  set end [expr { $begin + $usable * [llength $members($group)] / $north_total }]
  set_io_pin_constraint -pin_names $members($group) -region [format "top:%.3f-%.3f" $begin $end]
  foreach pattern $patterns {
    set bus [port_names $pattern]
    if { [llength $bus] > 1 } { set_io_pin_constraint -pin_names $bus -group -order }
  }
  set begin $end
}

# ----------------------------------------------------------------------------
# Clock, reset and scan (south, M5)
# ----------------------------------------------------------------------------
# The clock enters mid-edge, where the tree's root is shortest to every
# register; reset and scan sit beside it for the top's trunk.
set centre [expr { $die_width / 2 }]
set_io_pin_constraint -pin_names [concat clk rst_n scan_en [port_names scan_in*] [port_names scan_out*]] \
  -region [format "bottom:%.3f-%.3f" [expr { $centre - 4 }] [expr { $centre + 4 }]]

# The regions and groups stay in the database, and the placement stage
# places these pins once more inside them, by the placed cells. The SRAM
# pins are fixed and stay.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $keepout
