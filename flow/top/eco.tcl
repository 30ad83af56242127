# Engineering change on the routed top

# The top takes the slice's steps on its own database. Its port budgets
# count from a reference register that the constraints pick when they are
# read, and OpenSTA can't replace such a budget, so the constraints are read
# once and the repair sees every mode at once with the test controls free.
# The top's settings bound the hold buffers (HOLD_MAX_BUFFER_PERCENT).
# Port registers are found with those constraints too (ECO_PORTS_FREE).
set ::env(ECO_MODES) {}
set ::env(ECO_PORTS_FREE) 1
# New clock leaves for late port registers hang one level above their
# leaf's input; the chain-end lockup latches' leaf is tried one to three
# levels up, and the level that puts them nearest half the window after the
# mean is kept (flow/slice/eco.tcl).
set ::env(ECO_LEAF_UP) 1
set ::env(ECO_LATCH_LEAF_UP) 3
# A port register more than 75% of the window after the mean is moved (the
# slice's step moves from 90%): after the route from the guides, an egress
# register that the round had read 38.4 ps or less after the mean lay
# 47.16 ps after it, against the window of 47.15 ps (top-signoff-21).
set ::env(ECO_PORT_LATE) 0.75
# The slice master's supply pins from the slice's final views first
# (eco_slice_pins.tcl).
set ::env(ECO_POST_LOAD_TCL) $::env(XCHG_ROOT)/flow/top/eco_slice_pins.tcl
# Before the repair: the macro clocks to their aim (eco_macro_clocks.tcl),
# the slices' arcs read early for hold (eco_slice_derate.tcl), a repeater on
# each net that goes round a slice (eco_round_blocks.tcl), the MBIST
# broadcast into the ping-pong wrappers split by place
# (eco_broadcast_split.tcl), and the wire estimate of the nets that the
# repair changes held to the extraction (eco_wire_estimate.tcl).
set ::env(ECO_PRE_REPAIR_TCL) [lmap name {eco_macro_clocks eco_slice_derate eco_round_blocks eco_broadcast_split eco_wire_estimate} {
  file join $::env(XCHG_ROOT) flow top $name.tcl
}]
# The slew limit is the kit's max_transition on every pin (320 ps).
if {![info exists ::env(ECO_SLEW_LIMIT)]} {
  set ::env(ECO_SLEW_LIMIT) 320
}
source $::env(XCHG_ROOT)/flow/slice/eco.tcl
