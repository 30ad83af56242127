# Timing view of one level at one corner and in one mode

# The constraints are sourced at global level and set variables of their
# own, so this script keeps its state in a namespace.
namespace eval handoff {
  variable level $::env(HANDOFF_LEVEL)
  variable corner $::env(HANDOFF_CORNER)
  variable mode $::env(HANDOFF_MODE)
  variable root $::env(HANDOFF_ROOT)
  variable output $::env(HANDOFF_OUTPUT)
  variable design xchg_$level
}

proc fail {message} {
  puts "FAIL  liberty $::handoff::level $::handoff::corner $::handoff::mode: $message"
  exit 1
}

if {$handoff::corner ni {SS TT FF}} {
  fail "unknown corner"
}
if {$handoff::mode ni {func shift capture bist}} {
  fail "unknown mode"
}

# Libraries
# The kit's clock gate passes no rising edge while its enable or test pin is
# held at 1 (the clock controller's gate in every mode, the block's gates in
# shift), so its registers would drop out of the model. The mended copies
# give the arc back.
source $handoff::root/scripts/checks/libraries.tcl
set libraries [mend_clock_gate [kit_libraries $::env(HANDOFF_PLATFORM) $handoff::corner] $::env(HANDOFF_WORK)]
if {$handoff::level eq "top"} {
  lappend libraries $::env(HANDOFF_SLICE_LIB)
}
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}

# Layout and parasitics
# Every driver with a load must have parasitics. One without loads (an
# unused input, a clock tree's dummy load) has no net to extract.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> unannotated bare partial]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
foreach name [split [string trim $bare] \n] {
  set name [string trim $name]
  set net ""
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing] + $partial > 0} {
  fail "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]) and $partial partly without"
}
puts "INFO  every loaded driver has parasitics, $unannotated drivers without loads"

# Constraints
# The model must not contain the clock port's driving cell, so the session
# flag drops every set_driving_cell, and the source latency is left out
# because the model holds the block's own insertion delay.
set ::env(XCHG_VIEW_SESSION) 1
set ::SIGNOFF_MODE $handoff::mode
set ::clock_tree_built 1
cd $handoff::root
source constraints/$handoff::design.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Model
set handoff::library ${handoff::design}_${handoff::corner}_$handoff::mode
write_timing_model -library_name $handoff::library -cell_name $handoff::design $handoff::output
set handle [open $handoff::output]
set handoff::text [read $handle]
close $handle
set handoff::arcs [regexp -all {timing\s*\(\s*\)} $handoff::text]
set handoff::setup [regexp -all {timing_type\s*:\s*setup_rising} $handoff::text]
set handoff::hold [regexp -all {timing_type\s*:\s*hold_rising} $handoff::text]
if {$handoff::setup == 0 || $handoff::hold == 0} {
  fail "the model has $handoff::setup setup and $handoff::hold hold arcs"
}
puts "PASS  liberty $handoff::level $handoff::corner $handoff::mode: $handoff::arcs timing groups,\
  $handoff::setup setup and $handoff::hold hold arcs in $handoff::output"
