# ============================================================================
# parasitics.tcl : wire estimates, with clock wires on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value is far above any routed clock layer, which
# inflates the tree's latency estimate by half.
set_wire_rc -clock -layer M5
