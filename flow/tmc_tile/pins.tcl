# ============================================================================
# pins.tcl : lane tile pins placed by interface
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# ----------------------------------------------------------------------------
# Frozen pins
# ----------------------------------------------------------------------------
# The top's floorplan is built on the tile's pins: the straight exchanges
# across the channels, the broadcast's columns and the band's ports. The
# pins placed by interface below move with the tile's netlist, since the
# pin placer matches them to the cells, at the floorplan and again at
# placement: an area-goal netlist moved 740 of 1,284 pins by up to a few um
# and gave the top 84 to 105 tracks of global route overflow in place of
# 2 to 8 (run record "Lane tile, area recovered at its cause"). With a
# table set, every signal pin takes its place, layer and size from it, the
# pins of run tile-5, which the top was floorplanned with.
proc freeze_pins { } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
  }
}

if { [info exists ::env(TILE_PIN_TABLE)] && $::env(TILE_PIN_TABLE) ne "" } {
  set file [open $::env(TILE_PIN_TABLE)]
  set placed 0
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] eq "" || [string index $line 0] eq "#" } { continue }
    if { [llength $line] != 6 } { error "pins: unparsed line in $::env(TILE_PIN_TABLE): $line" }
    lassign $line name layer x y width height
    if { [$block findBTerm $name] eq "NULL" } { error "pins: the table's pin $name is not a port of the tile" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $file
  set signals 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } { incr signals }
  }
  if { $placed != $signals } { error "pins: the table places $placed pins, the tile has $signals signal ports" }
  freeze_pins
  puts "pins: $placed pins from $::env(TILE_PIN_TABLE), held for placement"
  return
}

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
# Data interfaces (north and south, M5)
# ----------------------------------------------------------------------------
# The top's row channels are the only horizontal routing between the tile
# rows, so the tile's data pins are shared between its two long edges. The
# stub broadcast is split by station pair: stations 0 and 1 (words 0 to 3)
# on the north edge, stations 2 and 3 (words 4 to 7) on the south edge. The
# middle row of the top is mirrored north to south, so each row channel
# carries one half of the broadcast for the two rows beside it.
#
# North, west to east: tracks, parameter writes, stations 0 and 1, and the
# duplicate exchange. The exchange stands at the SRAM end, where the two
# tiles of a pair are nearest across their SRAMs, and its own and the
# previous lane's bits alternate, bit by bit. The middle and south rows'
# tiles stand column over column with the same mirroring in x, so each
# export bit then meets the next lane's import bit straight across the
# channel. With the two groups side by side the buses ran along the
# channels and the global route overflowed by 10,664 tracks; alternated at
# the SRAM end, by 322 (run record "Top, duplicate check in the tiles").
set north_groups {
  trk    {xing_sof trk_valid trk_data*}
  par    {par_wr par_addr* par_wdata*}
  stb_a  {stb_valid_a* stb_data_a*}
  dup    {dup_pairs}
}
# South, west to east: muon results and counts and the table read word,
# then stations 2 and 3, with the clock, reset and scan pins between them
# in the middle. The read word moved here from the north edge to make room
# there for the previous lane's export.
set south_groups {
  cand   {cand_count* cand_first* cand_valid cand_data* par_rdata*}
  stb_b  {stb_valid_b* stb_data_b*}
}

# The broadcast ports are single buses; their bits go to the edges by word.
proc bus_bits { bus low high } {
  set names {}
  for { set bit $low } { $bit <= $high } { incr bit } { lappend names "$bus\[$bit\]" }
  return $names
}

proc group_members { patterns } {
  set names {}
  foreach pattern $patterns {
    switch -- $pattern {
      stb_valid_a* { lappend names {*}[bus_bits stb_valid 0 3] }
      stb_valid_b* { lappend names {*}[bus_bits stb_valid 4 7] }
      stb_data_a*  { lappend names {*}[bus_bits stb_data 0 127] }
      stb_data_b*  { lappend names {*}[bus_bits stb_data 128 255] }
      dup_pairs    {
        foreach field {owned id quality cancel} {
          set own  [port_names dup_${field}*]
          set prev [port_names dup_prev_${field}*]
          foreach a $own b $prev { lappend names $a $b }
        }
      }
      default     { lappend names {*}[port_names $pattern] }
    }
  }
  return $names
}

# Each group takes a share of its edge in proportion to its pins, the
# edges' ends kept free; the centre of the south edge is kept for the
# clock, reset and scan pins. The track pins take a wider share: the track
# words of the top's middle and south rows cross the north row's tiles on
# M7 alone, side by side, and need the width of about 400 M7 tracks.
set ::pin_weights {trk 2.5}
set keepout 2.0
set centre  [expr { $die_width / 2 }]
set gap     4.0
proc place_groups { groups edge spans } {
  set total 0.0
  foreach { group patterns } $groups {
    set members($group) [group_members $patterns]
    set share($group) [expr { [llength $members($group)] * ([dict exists $::pin_weights $group] ? [dict get $::pin_weights $group] : 1.0) }]
    set total [expr { $total + $share($group) }]
  }
  set length 0.0
  foreach { low high } $spans { set length [expr { $length + $high - $low }] }
  set placed 0.0
  foreach { group patterns } $groups {
    # Position along the edge's spans, the gaps between spans skipped
    set from [expr { $length * $placed / $total }]
    set placed [expr { $placed + $share($group) }]
    set to [expr { $length * $placed / $total }]
    set range {}
    foreach at [list $from $to] {
      set offset $at
      foreach { low high } $spans {
        if { $offset <= $high - $low + 1e-6 } { lappend range [expr { $low + $offset }]; break }
        set offset [expr { $offset - ($high - $low) }]
      }
    }
    lassign $range begin end
    set_io_pin_constraint -pin_names $members($group) -region [format "%s:%.3f-%.3f" $edge $begin $end]
    foreach pattern $patterns {
      if { [regexp {^stb_(data|valid)_[ab]\*$|^dup_pairs$} $pattern] } {
        set bus [group_members [list $pattern]]
      } else {
        set bus [port_names $pattern]
      }
      if { [llength $bus] > 1 } { set_io_pin_constraint -pin_names $bus -group -order }
    }
    puts [format "pins: %-6s %3d pins on the %s edge, %.3f to %.3f um" \
      $group [llength $members($group)] $edge $begin $end]
  }
}

place_groups $north_groups top [list $keepout [expr { $die_width - $keepout }]]

# South: muon results west of the centre, stations 2 and 3 east of it
place_groups [list cand [dict get $south_groups cand]] bottom [list $keepout [expr { $centre - $gap }]]
place_groups [list stb_b [dict get $south_groups stb_b]] bottom [list [expr { $centre + $gap }] [expr { $die_width - $keepout }]]

# ----------------------------------------------------------------------------
# Clock, reset and scan (south, M5)
# ----------------------------------------------------------------------------
# The clock enters mid-edge, where the tree's root is shortest to every
# register; reset and scan sit beside it for the top's trunk.
set_io_pin_constraint -pin_names [concat clk rst_n scan_en [port_names scan_in*] [port_names scan_out*]] \
  -region [format "bottom:%.3f-%.3f" [expr { $centre - $gap }] [expr { $centre + $gap }]]

# The regions and groups stay in the database, and the placement stage
# places these pins once more inside them, by the placed cells. The SRAM
# pins are fixed and stay.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $keepout
