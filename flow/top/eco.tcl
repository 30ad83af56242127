# Engineering change on the routed top

# The top takes the slice's steps on its own database. Its port budgets
# count from a reference register that the constraints pick when they are
# read, and OpenSTA can't replace such a budget, so the constraints are read
# once and the repair sees every mode at once with the test controls free.
# The top's settings bound the hold buffers (HOLD_MAX_BUFFER_PERCENT).
# Port registers are found with those constraints too (ECO_PORTS_FREE).
set ::env(ECO_MODES) {}
set ::env(ECO_PORTS_FREE) 1
set ::env(ECO_LATCH_EDGE) active
set ::env(ECO_LEAF_UP) 1
# Nets that go round a slice get a repeater first (eco_round_blocks.tcl).
# The limit is the kit's max_transition on every pin (320 ps).
# The slice master's supply pins from the slice's final views first
# (eco_slice_pins.tcl).
set ::env(ECO_POST_LOAD_TCL) $::env(XCHG_ROOT)/flow/top/eco_slice_pins.tcl
set ::env(ECO_PRE_REPAIR_TCL) $::env(XCHG_ROOT)/flow/top/eco_round_blocks.tcl
if {![info exists ::env(ECO_SLEW_LIMIT)]} {
  set ::env(ECO_SLEW_LIMIT) 320
}
source $::env(XCHG_ROOT)/flow/slice/eco.tcl
