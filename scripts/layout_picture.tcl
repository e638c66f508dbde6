# ============================================================================
# layout_picture.tcl : picture of a routed level for the documents
# ============================================================================
# Environment: LEFS (technology first), DEF, PNG, WIDTH.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width $::env(WIDTH) $::env(PNG)
}

if { [gui::enabled] } { draw } else { gui::show draw false }
