# Timing repair after the clock tree

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built. SDC_FILE is gone at this stage, hence XCHG_SDC.
source $::env(XCHG_ROOT)/flow/scripts/macro_clock_attach.tcl

set ::clock_tree_built 1
read_sdc $::env(XCHG_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
if {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -hold -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
