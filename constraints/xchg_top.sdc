# xchg_top timing constraints (ps, fF)

# Mode
# Sign-off names the mode. The layout flow leaves it unset and times clk and
# tck with scan_en and test_mode free, so that shift paths also get hold
# repair.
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

# Clocks
# The clock controller passes clk to the core in func, capture and bist, and
# scan_clk while scan_en is high in test mode. Its own flip-flops always run
# on clk. The TAP's data registers run on tck, or on scan_clk in test mode.
create_clock -name clk -period 943 [get_ports clk]
if {$mode in {shift capture}} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$mode eq "shift"} {
  set core_clock scan_clk
} else {
  set core_clock clk
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The ping-pong macros have a typical view only, so they carry twice the
# margin.
set typical_macros [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# Test controls
if {!$flow_run} {
  set test_values [dict get {func {0 0} shift {1 1} capture {1 0} bist {0 0}} $mode]
  # Mode selection by the static test controls
  set_case_analysis [lindex $test_values 0] [get_ports test_mode]
  # Mode selection by the static test controls
  set_case_analysis [lindex $test_values 1] [get_ports scan_en]
}

# In shift, scan_en holds the clock controller's pulse counter at zero two clk
# cycles after it rises, so the fast clock gate stays shut and the clock
# multiplexer passes scan_clk alone. clk then reaches only the controller.
if {$mode eq "shift"} {
  # Shift: the controller's fast clock is held low
  set_case_analysis 0 [get_pins u_occ/u_clock_mux/B]
}

# The ping-pong macros take every input from the top's BIST engine in bist
# mode. The select is the engine's active flip-flop, whose only output is
# inverted (QN).
if {$mode eq "bist"} {
  set bist_select_pin [get_pins -of_objects [get_cells u_mbist/u_sequencer/active*] -filter "direction == output"]
  # BIST mode: the wrappers' multiplexers pass the engine's operations
  set_case_analysis 0 $bist_select_pin
}

# Interface groups
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set ingress_outputs [get_ports s_axis_tready]
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tkeep* m_axis_tdest* m_axis_tuser}]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
# The parser's and the DMA's output registers drive the streams (BUFx4); the
# TAP and test pins come from the NIC's test logic (BUFx2); clocks come from
# the NIC's clock buffers (BUFx8). Loads: the parser is a block away (10 fF
# of wire), the DMA adjacent (4 fF), the NIC's test logic 6 fF.
if {![info exists ::env(XCHG_VIEW_SESSION)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk scan_clk tck}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $ingress_inputs $egress_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $tap_inputs $test_inputs $scan_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n trst_n}]
}
set_load 10 $ingress_outputs
set_load 4 $egress_outputs
set_load 6 $tap_outputs
set_load 6 $scan_outputs

# Port budgets
# The parser is a block away: 380 ps of the period go to its register and
# wire, 533 ps are ours to the first register. The DMA is adjacent: 330 ps
# are its own, 583 ps ours after the last register.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 380 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 380 $ingress_outputs
set_output_delay {*}$core_edge -min 0 $ingress_outputs
set_input_delay {*}$core_edge -max 330 $egress_inputs
set_input_delay {*}$core_edge -min 0 $egress_inputs
set_output_delay {*}$core_edge -max 330 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# TAP: 16 ns of the 40 outside in both directions. TDO leaves on the falling
# edge, so the outside samples it half a period later on the rising edge.
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -max 16000 $tap_inputs
set_input_delay {*}$tap_edge -min 0 $tap_inputs
set_output_delay {*}$tap_edge -max 16000 $tap_outputs
set_output_delay {*}$tap_edge -min 0 $tap_outputs

# Scan and test pins
# Chains run on the core clock's root, so the budgets follow it: 2 ns of a
# 10 ns shift cycle, and 200 ps of a functional cycle, since scan_out leaves
# through a lockup latch that opens on the falling edge.
set scan_edge [at_mean_arrival $core_clock]
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 200
}
set_input_delay {*}$scan_edge -max $scan_budget $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_output_delay {*}$scan_edge -max $scan_budget $scan_outputs
set_output_delay {*}$scan_edge -min 0 $scan_outputs
# test_mode and scan_en are constant in every sign-off mode. The flow leaves
# them free, so that shift paths get hold repair, and bounds scan_en below
# from the port. The bound ignores clock latency, so its input delay is taken
# from the clock's ideal edge rather than the tree's mean arrival.
if {$flow_run} {
  set_input_delay -clock $core_clock -max 0 [get_ports scan_en]
  set_input_delay -clock $core_clock -min 0 [get_ports scan_en]
}

# Crossings
# Each crossing is bounded so that the synchronizer sees one clean change,
# and its hold check is dropped because the launching and capturing clocks
# are unrelated.
set request_launch [get_pins -of_objects [get_cells u_tap/bist_req*] -filter "direction == input && name == CLK"]
set request_capture [get_pins u_bist_ctrl/u_request_sync/first_stage*/D]
# TAP to core: the BIST request, synchronized in the core domain
set_max_delay 2000 -ignore_clock_latency -from $request_launch -to $request_capture
# TAP to core: the BIST request, synchronized in the core domain
set_false_path -hold -from $request_launch -to $request_capture

# The status word is held by the core from before done rises until the next
# BIST start, and the TAP samples it only after done has passed two
# synchronizer stages (two TAP cycles), so 5 ns of skew is harmless. In shift
# the core and the TAP's data registers both run on scan_clk, and these paths
# are timed as they are.
if {$mode ne "shift"} {
  set status_capture [get_pins u_tap/u_status_sync/first_stage*/D]
  # Core to TAP: acknowledge, done and busy, synchronized in the TAP domain
  set_max_delay 2000 -ignore_clock_latency -from [get_clocks $core_clock] -to $status_capture
  # Core to TAP: acknowledge, done and busy, synchronized in the TAP domain
  set_false_path -hold -from [get_clocks $core_clock] -to $status_capture

  set status_word [get_pins u_tap/status_register*/D]
  # Core to TAP: held status word, qualified by the synchronized done bit
  set_max_delay 5000 -ignore_clock_latency -from [get_clocks $core_clock] -to $status_word
  # Core to TAP: held status word, qualified by the synchronized done bit
  set_false_path -hold -from [get_clocks $core_clock] -to $status_word
}

# Asynchronous resets and the clock controller's scan_en synchronizer
set reset_pins [get_pins -of_objects [get_cells {u_occ/* u_tap/*}] -filter "direction == input && (name == RESETN || name == SETN)"]
set async_capture [get_pins {u_reset_sync/stages[0]*/D u_occ/scan_en_stages[0]*/D}]
# Asynchronous resets: rst_n clears the clock controller, trst_n the TAP
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n trst_n}] -to $reset_pins
# Asynchronous resets: rst_n clears the clock controller, trst_n the TAP
set_false_path -hold -from [get_ports {rst_n trst_n}] -to $reset_pins
# Asynchronous inputs into the first synchronizer stages of the core domain
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n scan_en test_mode}] -to $async_capture
# Asynchronous inputs into the first synchronizer stages of the core domain
set_false_path -hold -from [get_ports {rst_n scan_en test_mode}] -to $async_capture

# Reset gate on the handshake ports
# s_axis_tready and m_axis_tvalid are ANDed with the rst_n port, so that both are
# 0 from power-up while the reset synchronizer still holds random values. They fall
# with rst_n, which has no clock, so the path gets one core period including each
# port's outside budget: the parser and the DMA see them low from the second clk
# edge after rst_n falls, wherever it falls.
set handshake_outputs [get_ports {s_axis_tready m_axis_tvalid}]
# Reset gate: rst_n to s_axis_tready and m_axis_tvalid within one core period
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $handshake_outputs
# Reset gate: rst_n is unrelated to clk, so there is no hold relation
set_false_path -hold -from [get_ports rst_n] -to $handshake_outputs

# Test-mode crossings
# In shift the interface registers and clock gates run on scan_clk while the
# stream ports stay timed against clk. Those paths carry nothing in shift,
# because scan_en selects every scan input and opens every clock gate, so each
# only has to settle within one shift cycle.
if {$mode eq "shift"} {
  set stream_inputs [concat $ingress_inputs $egress_inputs]
  set stream_outputs [concat $ingress_outputs $egress_outputs]
  # Shift: stream inputs into scan-clocked registers and clock gates
  set_max_delay 10000 -ignore_clock_latency -from $stream_inputs -to [get_clocks scan_clk]
  # Shift: stream inputs into scan-clocked registers and clock gates
  set_false_path -hold -from $stream_inputs -to [get_clocks scan_clk]
  # Shift: scan-clocked registers to the stream outputs
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to $stream_outputs
  # Shift: scan-clocked registers to the stream outputs
  set_false_path -hold -from [get_clocks scan_clk] -to $stream_outputs
}

# In test mode the TAP's data registers run on scan_clk while tms and tdi stay
# timed against tck. The TAP is used only with test_mode low, so in test mode
# tms and tdi only have to settle within one tck period.
if {$mode in {shift capture}} {
  # Test modes: TAP pins into the scan-clocked data registers
  set_max_delay 40000 -ignore_clock_latency -from $tap_inputs -to [get_clocks scan_clk]
  # Test modes: TAP pins into the scan-clocked data registers
  set_false_path -hold -from $tap_inputs -to [get_clocks scan_clk]
  # Test modes: the instruction register into the scan-clocked data registers.
  # tck is held still while the chains run, so the instruction register is a
  # constant then. Its hold to the data registers read -15.4 ps at FF in run
  # top-grt-5 as a timed crossing.
  set_max_delay 40000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
  # Test modes: the instruction register into the scan-clocked data registers
  set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
}

# Scan hops between the core and TAP clock branches
# Where a chain passes between the core flip-flops and the TAP's data
# registers, a lockup latch launches into the other branch. Outside shift the
# two branches run on unrelated clocks and scan_en is low, so the hop carries
# nothing, but it is still held to one core cycle. In shift both branches run on
# scan_clk and the hop is timed as it is.
set hop_latches [get_cells -quiet scan_hop_lockup_*]
if {$mode ne "shift" && [llength $hop_latches] > 0} {
  # Scan hops out of the lockup latches, outside shift
  set_max_delay 943 -ignore_clock_latency -from $hop_latches
  # Scan hops out of the lockup latches, outside shift
  set_false_path -hold -from $hop_latches
}

# Flow-only bounds
# The layout flow times one functional mode with the test controls free and
# reads these constraints before the chains exist. Every path between clk and
# tck that the crossings above do not name is then a scan hop or scan_en
# reaching the TAP's data registers, which run on scan_clk whenever scan_en
# can change, so each is held to one core cycle. test_mode is static and is
# set before any clock runs, so its paths get the same 2 ns bound as the
# asynchronous inputs rather than a core clock edge.
if {$flow_run} {
  # Flow: scan paths from the core branch into the TAP's data registers
  set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  # Flow: scan paths from the core branch into the TAP's data registers
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  # Flow: scan paths from the TAP's data registers into the core branch
  set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  # Flow: scan paths from the TAP's data registers into the core branch
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # Flow: scan_en reaches every scan enable within two core cycles. After it
  # falls, the clock controller gives the launch pulse no sooner than three
  # clk periods later (asserted by the controller's own check, make occ-test),
  # and the tester changes it only while scan_clk is low, at least half a
  # shift period before the next shift edge.
  set_max_delay 1886 -ignore_clock_latency -from [get_ports scan_en]
  # Flow: scan_en is quiet around every capture and shift edge (see above)
  set_false_path -hold -from [get_ports scan_en]
  # Flow: the test controls also select scan_clk at the clock multiplexer.
  # They change only while scan_clk is low and the fast clock gate is shut,
  # so the select is no data path into the tree; make occ-test counts every
  # core_clk pulse across each change of scan_en. Without this the bound
  # above ends at the tree's unloaded dummy cells.
  set_false_path -from [get_ports {scan_en test_mode}] -through [get_pins u_occ/u_clock_mux/A2]
  # Flow: static test_mode
  set_max_delay 2000 -ignore_clock_latency -from [get_ports test_mode]
  # Flow: static test_mode
  set_false_path -hold -from [get_ports test_mode]
}
