# ============================================================================
# fastroute.tcl : global route layers and capacity margins of the top
# ============================================================================

# The row channels carry long straight buses, which leave more of each
# horizontal track usable than the platform's flat 25% margin assumes. M2
# and M3 keep that margin for the cells' pins and rails.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
