# ============================================================================
# pdn.tcl : supply grid of tmc_top, M1 rails to M9 mesh
# ============================================================================

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5/M6 straps serve the cells in the band, channels and strip.
# M7 straps, one every 5.4 um and 0.544 wide, leave nine tracks in ten to
# the signals that cross the tiles. M8 and M9 carry the mesh and its pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Bumps stand on a 25 um grid centred on the die, VDD and VSS alternating
# along rows and columns, each a 16 um pad on M9. Every column of pads gets
# a VDD and a VSS strap under it, 2.5 um either side of its centre, so that
# each pad is fed along a strap of its own net.
set bump_step 25.0
set bump_pad  16.0
set m9_width  1.6
set m9_apart  5.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns [expr {int(floor(($die_w - $bump_pad) / $bump_step)) + 1}]
set first_column [expr {($die_w - $bump_step * ($columns - 1)) / 2.0}]
set m9_offset [expr {$first_column - $m9_apart / 2 - $m9_width / 2 - $core_x}]
while {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $bump_step}]
}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_apart - $m9_width}] \
  -pitch $bump_step -offset $m9_offset -starts_with POWER

# The default via arrays break the cut spacing on V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Tiles
# ============================================================================

# The tile's supply pins are its M6 straps; the top's M7 straps drop onto them.
define_pdn_grid -name tile -macro -cells {tmc_tile} -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs
# ============================================================================

# The SRAM's supply pins run across it on M4; the core grid's M5 straps
# cross them.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
