# ============================================================================
# picture.tcl : floorplan and congestion pictures of the placed top
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_OUT)/tmc_top.def

# Overflowing gcell edges of the router's global route (checks.tcl)
set ::congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion \
  $::env(TOP_OUT)/reports/congestion.rpt]
puts "picture: [$::congestion getMarkerCount] congestion markers"

proc draw {} {
  set out $::env(TOP_OUT)
  set width 2400

  # Cells, macros, pins, blockages and regions, without the supply grid
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $width $out/floorplan.png

  # Supply grid
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -width $width $out/floorplan_pdn.png

  # Congestion over the macro outlines
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::select_marker_category $::congestion
  save_image -width $width $out/congestion.png
}

gui::show draw false
