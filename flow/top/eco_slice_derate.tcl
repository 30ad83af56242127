# Hold margin at the slice outputs (the top's change, before its repair)

# The top times each slice by its Liberty view. On the final netlists of
# signoff-run-1, flat timing read hold at FF 7.7 ps worse than the top's
# sign-off on the same paths (the S2 drain data into the merge buffer's
# words: -4.7 ps flat, +3.0 ps at the top), and flat timing found 200
# endpoints from the slices under 5 ps of hold. On one of them (S2's
# drain_data[255], the top of the first ECO trial on that layout) the
# view's clock-to-output, derated early by the constraints' 0.95, is
# 232.2 ps, while flat timing reads 221.9 ps from the slice's clock pin to
# the same output pin: the view (write_timing_model writes one table an
# arc, and it equals the late one) is 4.4% slow for hold. An instance's own
# derate replaces the constraints' global one rather than adding to it (a
# derate of 0.95 on the slices changed nothing there), so the change reads
# the slices' arcs at 0.90, which is 0.95 x 0.955 rounded down, and its
# hold repair (ECO_HOLD_MARGIN) buffers those paths as flat timing sees
# them. Setup and the clock paths are left as they are: the derate is on
# the early side of the slice instances only, and no clock passes through
# a slice.
#
# Reads from the change script: block.

set eco_slice_early 0.90
if {[info exists ::env(ECO_SLICE_EARLY)]} {
  set eco_slice_early $::env(ECO_SLICE_EARLY)
}
set eco_slices [get_cells -quiet u_slice*]
if {[llength $eco_slices] != 4} {
  utl::error FLW 994 "slice derate: [llength $eco_slices] slice instances, not 4"
}
set_timing_derate -early -cell_delay $eco_slice_early $eco_slices
puts "Slice derate: early cell delay x$eco_slice_early on [llength $eco_slices] slices"
