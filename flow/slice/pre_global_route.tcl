# Clock nets on M4 to M6

# The tree was built and repaired with M5's resistance (see
# macro_clock_detach.tcl), so its nets must stay on the upper layers.
set_routing_layers -clock M4-M6

source $::env(XCHG_ROOT)/flow/slice/supply_pins.tcl
