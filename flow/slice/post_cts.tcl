# Slice repair after the clock tree

source $::env(XCHG_ROOT)/flow/scripts/macro_clock_attach.tcl

set ::clock_tree_built 1
read_sdc $::env(XCHG_SDC)
estimate_parasitics -placement

# Scan chains by clock leaf
source $::env(XCHG_ROOT)/flow/slice/scan_restitch.tcl
source $::env(XCHG_ROOT)/flow/slice/lockup_leaves.tcl
estimate_parasitics -placement

# The restitch hangs scan inputs straight on flip-flop outputs that may run
# far, which left 73 pins over the slew limit in run slice-signoff-3. The
# global route's repair takes them with the flow's slew margin. A
# repair_design here, in the session that rewired the chains, crashed in
# run slice-cts-4 (signal 11 in dbModITerm::getParent).

# Setup in every sign-off mode
# The flow's constraints leave the test controls free. Capture and bist put
# the BIST engine's select and the macro wrappers under case analysis, which
# the free controls don't show, so each mode is repaired under its own
# constraints. The flow's constraints come back before the hold repair.
repair_timing_helper -setup
foreach mode {capture bist func} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XCHG_SDC)
  puts "Setup in $mode mode:"
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -verbose
}
unset ::env(SIGNOFF_MODE)
read_sdc $::env(XCHG_SDC)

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
