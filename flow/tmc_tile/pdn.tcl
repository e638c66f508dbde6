# ============================================================================
# pdn.tcl : lane tile power grid, M1 to M6
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails on M1 and M2 follow the rows. M5 straps feed the rails every 16 rows;
# M6 straps are the tile's supply pins, which the top's M7 mesh lands on.
# Nothing goes above M6, which belongs to the top over the tiles. The straps
# stand closer than the platform's 5.4 um because the tile may drop only 1 %
# from its pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.08
# M6 straps in three groups, leaving the two corridors of TILE_M6_CORRIDORS
# between them
foreach {first count} {0 5 7 7 16 5} {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 \
    -offset [expr {1.08 + 4.32 * $first}] -number_of_straps $count
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# ----------------------------------------------------------------------------
# Corridors for the top
# ----------------------------------------------------------------------------
# The tile's own M6 wires keep 0.1 um clear of each corridor, so that the
# top's wires inside it keep their spacing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]
foreach {low high} $::env(TILE_M6_CORRIDORS) {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    0 [expr {round(($low - 0.1) * $dbu)}] $width [expr {round(($high + 0.1) * $dbu)}]
}
