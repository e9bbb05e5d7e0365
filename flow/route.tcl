# ------------------------------------------------------------------------
# route.tcl    Routing layers and capacity before global routing
# ------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. M2 carries the cell pins and the
# followpin rails, so it gets the largest reduction.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.25
