# Detailed route stops at M7

# The global router's range reached M8 with no capacity (see fastroute.tcl);
# the detailed router takes the flow's own range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source [file join [file dirname [info script]] slice_edge_tracks.tcl]
