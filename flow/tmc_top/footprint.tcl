# ============================================================================
# footprint.tcl : macros, keep-out, regions and pins at the floorplan
# ============================================================================

# The macros go first, so that the trial placement behind the pin placer
# sees them where they stay.
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
