# Wire estimate of the changed nets held to the extraction

# The resizer times every net that it changes by the placement estimate,
# while all other nets keep the sign-off's extraction. At the top, each of
# four ECO rounds then read its own result 14 to 30 ps better than the
# sign-off that followed (top-eco-6 to top-eco-9), on the MBIST pattern's
# broadcast nets into the ping-pong macros and the buffers behind them. So
# the wire capacitance of a sample of nets is taken from the extraction and
# from the estimate, and the estimate's capacitance per micron is scaled by
# the ratio of the sums. Resistance is left as the platform sets it.
# Reads from the change script: block, spef_files.
set wire_sample {}
set wire_index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2 || $pins > 200} {
    continue
  }
  if {[incr wire_index] % 10 == 0} {
    lappend wire_sample [$net getName]
  }
}

proc wire_capacitance {name} {
  with_output_to_variable report [list report_net -digits 5 $name]
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?} $report -> low high]} {
    if {$::wire_unread == 0} {
      puts "Wire estimate: no wire capacitance reported for $name:\n$report"
    }
    incr ::wire_unread
    return ""
  }
  if {$high eq ""} {
    set high $low
  }
  return [expr {($low + $high) / 2.0}]
}

set extracted {}
set wire_unread 0
foreach name $wire_sample {
  lappend extracted [wire_capacitance $name]
}
estimate_parasitics -placement
set extracted_sum 0.0
set estimated_sum 0.0
foreach name $wire_sample value $extracted {
  set estimate [wire_capacitance $name]
  if {$value ne "" && $estimate ne "" && $estimate > 0.5} {
    set extracted_sum [expr {$extracted_sum + $value}]
    set estimated_sum [expr {$estimated_sum + $estimate}]
  }
}
if {$estimated_sum <= 0.0 || $extracted_sum <= 0.0} {
  utl::error FLW 987 "no sampled net has wire capacitance in both the extraction and the estimate"
}
set wire_ratio [expr {$extracted_sum / $estimated_sum}]
if {$wire_unread > [llength $wire_sample] / 10} {
  utl::error FLW 986 "$wire_unread of [llength $wire_sample] sampled nets report no wire capacitance"
}

# The platform's signal wire values with the capacitance scaled
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $handle]
close $handle
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> signal_resistance signal_capacitance]} {
  utl::error FLW 988 "no signal wire values in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance $signal_resistance -capacitance [expr {$signal_capacitance * $wire_ratio}]
read_extraction
puts [format "Wire estimate: extraction over estimate %.3f over %d sampled nets (%.0f against %.0f fF),\
  signal capacitance %.4f fF/um" $wire_ratio [llength $wire_sample] $extracted_sum $estimated_sum \
  [expr {$signal_capacitance * $wire_ratio}]]
