# ============================================================================
# route.tcl: lane partition global routing layers
# ============================================================================

# With the platform's flat reduction of a quarter, global routing left M2
# at 53% and M5 at 5%, and the detailed router spent its first pass on M2
# around the cell pins. M2 and M3 keep more room for pin access, and the
# long nets move up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
