# Scan flip-flop swap at the top

source $::env(XCHG_ROOT)/flow/scripts/scan_swap.tcl

# The swap replaces every flip-flop by a new instance, and the timer then drops
# its pins from each exception that names them. An exception that keeps only
# its clock would cover every path from that clock in the rest of the flow, so
# the constraints are read again on the swapped netlist.
sta::clear_sta
read_sdc $::env(XCHG_SDC)
