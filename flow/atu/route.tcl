# ============================================================================
# route.tcl: top level global routing layers
# ============================================================================

# M2 and M3 keep room for pin access around the cells, and the long nets
# across the top region move up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
