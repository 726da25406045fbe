# ===========================================================================
# layers.tcl  Signal layers and global-route capacity
# ===========================================================================

set_routing_layers -signal Metal2-$signal_top_layer -clock Metal2-$signal_top_layer

# Crowded Metal2 slows detailed routing, so the lower layers keep room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$signal_top_layer 0.15
