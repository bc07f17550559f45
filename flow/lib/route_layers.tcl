# ============================================================================
# route_layers.tcl: routing layers and global route capacity
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
