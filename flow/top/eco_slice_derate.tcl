# Hold margin at the slice outputs (the top's change, before its repair)

# The top times each slice by its Liberty view. On the final netlists of
# signoff-run-1, flat timing read hold at FF 7.7 ps worse than the top's
# sign-off on the same paths (the S2 drain data into the merge buffer's
# words: -4.7 ps flat, +3.0 ps at the top, on a clock-to-output of 232 ps),
# and flat timing found 200 endpoints from the slices under 5 ps of hold.
# So the change reads the slices' arcs 5% early (11.6 ps on 232 ps), and
# its hold repair (ECO_HOLD_MARGIN) buffers those paths as flat timing sees
# them. Setup and the clock paths are left as they are: the derate is on
# the early side of the slice instances only, and no clock passes through
# a slice.
#
# Reads from the change script: block.

set eco_slice_early 0.95
if {[info exists ::env(ECO_SLICE_EARLY)]} {
  set eco_slice_early $::env(ECO_SLICE_EARLY)
}
set eco_slices [get_cells -quiet u_slice*]
if {[llength $eco_slices] != 4} {
  utl::error FLW 994 "slice derate: [llength $eco_slices] slice instances, not 4"
}
set_timing_derate -early -cell_delay $eco_slice_early $eco_slices
puts "Slice derate: early cell delay x$eco_slice_early on [llength $eco_slices] slices"
