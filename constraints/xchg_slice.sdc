# xchg_slice timing constraints (ps, fF)

# Mode
# Sign-off names the mode. The layout flow leaves it unset and times the
# functional clock with scan_en and test_mode free, so that shift paths also
# get hold repair.
set mode func
set flow_run 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set flow_run 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set flow_run 0
}
if {$mode ni {func shift capture bist}} {
  error "unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin.
set typical_macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# Test controls
# test_mode and scan_en are static within a mode, so each mode fixes them
# here. The flow leaves them free.
if {!$flow_run} {
  set test_values [dict get {func {0 0} shift {1 1} capture {1 0} bist {0 0}} $mode]
  # Mode selection by the static test controls
  set_case_analysis [lindex $test_values 0] [get_ports test_mode]
  # Mode selection by the static test controls
  set_case_analysis [lindex $test_values 1] [get_ports scan_en]
}

# Every macro input is taken from the BIST engine in bist mode. The select is
# the engine's active flip-flop, whose only output is inverted (QN).
if {$mode eq "bist"} {
  set bist_select_pin [get_pins -of_objects [get_cells u_mbist/u_sequencer/active*] -filter "direction == output"]
  # BIST mode: the wrappers' multiplexers pass the engine's operations
  set_case_analysis 0 $bist_select_pin
}

# Interface groups
set link_inputs [get_ports {row_valid row_heap row_dest* row_null* row_len* row_last row_data* drain_credit rst_n}]
set config_inputs [get_ports {cfg_width* cfg_var_en cfg_var_col* cfg_row_limit* cfg_heap_limit* cfg_flush bist_start}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set link_outputs [get_ports {row_credit drain_valid drain_data* drain_last drain_bytes*}]
set status_outputs [get_ports {cfg_idle bist_done bist_fail bist_fail_macro* bist_fail_addr*}]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
# The top drives every slice input from a register or repeater of its own at
# the slice's edge (BUFx4), and the test controls from its pad buffers
# (BUFx2). The clock comes from a leaf buffer of the top's tree (BUFx8).
# Views are written without drivers, because a timing model counts the
# clock driver into every arc.
if {![info exists ::env(XCHG_VIEW_SESSION)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $config_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
}

# Every output ends at a register or repeater of the top next to the pin:
# one buffer input and a few micrometres of wire.
set_load 3 $link_outputs
set_load 3 $status_outputs
set_load 3 $scan_outputs

# Port budgets
# Input: the top's link register (clock to output 58 ps at SS with derate),
# about 110 um of repeated M7 to S0 across S1 (120 ps) and 50 ps of skew
# between the top's tree and ours take 230 ps of the 500. The slice keeps
# 943 - 30 - 500 = 413 ps for its input buffer and the wire to the port
# register. Output: the drain register, its buffer and the wire to the pin
# take about 110 ps of the 413; the top's 500 cover S1's crossing, the path
# to the merge register and its setup. The early figures are the fastest
# launch of the top (30 ps) and a 20 ps hold at its capture register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 30 $link_inputs
set_input_delay {*}$outside -max 500 $config_inputs
set_input_delay {*}$outside -min 30 $config_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min -20 $link_outputs
set_output_delay {*}$outside -max 500 $status_outputs
set_output_delay {*}$outside -min -20 $status_outputs

# test_mode and scan_en are set by the tester long before the clock runs and
# are constant in every sign-off mode. The flow times them from the clock
# edge only, so that they never pose as critical paths.
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# Scan ports
# The last flip-flop of a chain reaches scan_out through a lockup latch that
# opens on the falling edge, so these budgets leave half a functional cycle.
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 30 $scan_inputs
set_output_delay {*}$outside -max 200 $scan_outputs
set_output_delay {*}$outside -min -20 $scan_outputs
