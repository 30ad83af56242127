# Engineering change on the routed top

# The top takes the slice's steps on its own database. Its port budgets
# count from a reference register that the constraints pick when they are
# read, and OpenSTA can't replace such a budget, so the constraints are read
# once and the repair sees every mode at once with the test controls free.
# The top's settings bound the hold buffers (HOLD_MAX_BUFFER_PERCENT).
set ::env(ECO_MODES) {}
source $::env(XCHG_ROOT)/flow/slice/eco.tcl
