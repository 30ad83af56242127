# Macro clocks to their aim on the routed top (the top's change, before its repair)

# The layout hangs each ping-pong macro's clock buffer on the register tree
# so that the macro is clocked 50 ps before the mean flip-flop
# (macro_clock_attach.tcl). It estimates the branch from placement, and the
# routed branch came out faster: in top-signoff-6 ping-pong macro 1 was
# clocked at 590.7 ps (late arrival at SS) while its write data came from
# the MBIST pattern register at 717 ps, which failed setup by 32.8 ps on 47
# endpoints; macros 0 and 2 met by 12 and 16 ps only. Their read paths had
# over 200 ps of setup slack and their inputs over 270 ps of hold there.
#
# So each macro that the extracted parasitics put more than
# eco_macro_tolerance before its aim gets clock buffers in series ahead of
# its clock buffer, placed beside it, until the estimate reaches the aim.
# The aim is the mean late arrival at SS of the top's flip-flops less
# MACRO_CLOCK_EARLY (50 ps unless set). The step is measured once more
# afterwards and prints each macro's arrival before and after.
#
# Reads from the change script: block, spef_files, setup_modes (read_mode,
# free_cases). Sets macro_clock_pads.

set eco_macro_early 50.0
if {[info exists ::env(MACRO_CLOCK_EARLY)]} {
  set eco_macro_early $::env(MACRO_CLOCK_EARLY)
}
set eco_macro_tolerance 10.0
set eco_macro_pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set eco_macro_max_pads 8
set macro_clock_pads 0

proc eco_macro_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    utl::error FLW 990 "macro clocks: no arrival at $pin"
  }
  return $value
}

# Mean late arrival of the top's flip-flops (scan flip-flops: an SI pin)
proc eco_macro_flop_mean {} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [eco_macro_arrival [$inst getName]/CLK]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 991 "macro clocks: no flip-flops in the top"
  }
  return [expr {$sum / $count}]
}

# Each macro clock buffer with the macro pins that it drives
proc eco_macro_buffers {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $pins]} {
      lappend result $inst $pins
    }
  }
  return $result
}

proc eco_macro_latest {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [eco_macro_arrival $pin]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Timing of the flow's constraints (func mode where the modes are read,
# the test controls free otherwise)
if {[llength $setup_modes] > 0} {
  read_mode func
}
set eco_macro_mean [eco_macro_flop_mean]
set eco_macro_aim [expr {$eco_macro_mean - $eco_macro_early}]
set eco_macro_list [eco_macro_buffers]
if {![llength $eco_macro_list]} {
  utl::error FLW 992 "macro clocks: no macro clock buffers in the top"
}
puts [format "Macro clocks: flip-flops at %.1f ps, aim %.1f ps, %d macro clock buffers" \
  $eco_macro_mean $eco_macro_aim [expr {[llength $eco_macro_list] / 2}]]

# A pad's delay: a BUFx4 driving the next one beside it takes about 25 ps at
# SS (the clock stage's pads in top-signoff-6: 25.5 and 26.1 ps).
set eco_macro_pad_delay 25.0
set eco_macro_before {}
set eco_macro_plan {}
foreach {buffer pins} $eco_macro_list {
  set arrival [eco_macro_latest $pins]
  dict set eco_macro_before [$buffer getName] $arrival
  set short [expr {$eco_macro_aim - $arrival}]
  set count 0
  if {$short > $eco_macro_tolerance} {
    set count [expr {int(round($short / $eco_macro_pad_delay))}]
    if {$count > $eco_macro_max_pads} {
      utl::error FLW 993 [format "macro clocks: %s is %.1f ps early, over %d pads" [$buffer getName] $short $eco_macro_max_pads]
    }
  }
  lappend eco_macro_plan $buffer $count
}

# Pads in series at the clock buffer's input, on new clock nets
foreach {buffer count} $eco_macro_plan {
  lassign [$buffer getLocation] x y
  set input [$buffer findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set name "[$buffer getName]_pad_$index"
    set pad [odb::dbInst_create $block $eco_macro_pad_master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
    incr macro_clock_pads
  }
}
global_connect

# Arrivals afterwards: the new nets from placement, the rest extracted
if {$macro_clock_pads > 0} {
  estimate_parasitics -placement
  read_extraction
  if {[llength $setup_modes] > 0} {
    read_mode func
  }
}
foreach {buffer count} $eco_macro_plan {
  set pins [dict get $eco_macro_list $buffer]
  puts [format "Macro clocks: %-22s %-30s %6.1f ps, %d pads, %6.1f ps afterwards" [$buffer getName] \
    [join $pins ,] [dict get $eco_macro_before [$buffer getName]] $count [eco_macro_latest $pins]]
}
puts "Macro clocks: $macro_clock_pads pads added"
if {[llength $setup_modes] > 0} {
  free_cases
}
