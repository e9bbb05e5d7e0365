# ------------------------------------------------------------------------
# route.tcl    Routing layers and capacity before global routing
# ------------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7. M2 carries the cell pins and the
# followpin rails, so it gets the largest reduction. The horizontal layers
# run out first (run 07's placement: M2, M4 and M6 at 64 to 70% against 6
# to 55% on the vertical ones, with 27,000 overflow at reductions of 0.4 and
# 0.2), so M4 and M6 keep only a small reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4    0.10
set_global_routing_layer_adjustment M5    0.25
set_global_routing_layer_adjustment M6    0.10
set_global_routing_layer_adjustment M7    0.25
