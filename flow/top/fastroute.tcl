# Global routing layers and capacity

# The global router blocks the top routing layer over a hardened block whose obstruction
# reaches the layer below, which would shut M7 over the slices and leave S0's 612 link wires no
# way across S1. So the router's range ends at M8 with no capacity there, and the detailed
# router stops at M7 (DETAILED_ROUTE_ARGS in config.mk). The range must be set before the
# adjustments, which apply only to layers inside it. M7 carries S0's wires where no cell pin
# needs it, so it keeps more of its tracks than the layers below, which the kit's 25% derating
# protects for pin access.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
