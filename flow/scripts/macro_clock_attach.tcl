# Macro clock pins onto the register tree

# Each macro clock pin is joined to the output net of a buffer of the
# ungated register tree near the macro, chosen so that the macro is clocked
# MACRO_CLOCK_EARLY ps (default 50) before the mean flip-flop. The early
# clock gives the macro inputs their 50 ps of hold from the flip-flops'
# launch, and the macro's setup and clock-to-output paths can afford it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early 50.0
if {[info exists ::env(MACRO_CLOCK_EARLY)]} {
  set early $::env(MACRO_CLOCK_EARLY)
}

estimate_parasitics -placement
report_worst_slack -max -digits 1

proc arrival_ps {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Ungated tree: buffers reached from a root net through buffers only
set tree_buffers {}
set open_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [[$inst getMaster] isBlock]} {
      set root [odb::dbStringProperty_find $inst "clock_net_[[$iterm getMTerm] getName]"]
      if {$root ne "NULL"} {
        lappend open_nets [$root getValue]
      }
    }
  }
}
set open_nets [lsort -unique $open_nets]
set roots $open_nets
set seen {}
while {[llength $open_nets]} {
  set net [$block findNet [lindex $open_nets 0]]
  set open_nets [lrange $open_nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend tree_buffers $inst
      lappend open_nets [[$output getNet] getName]
    }
  }
}

# Mean arrival at the flip-flops of the ungated tree
set sinks {}
foreach net_name [dict keys $seen] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      lappend sinks [arrival_ps "[[$iterm getInst] getName]/CLK"]
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 940 "no flip-flops on the ungated clock tree of [join $roots]"
}
set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
set target [expr {$mean - $early}]
puts "Macro clocks: [llength $tree_buffers] tree buffers, flip-flops at [format %.1f $mean] ps, target [format %.1f $target] ps"

# One clock buffer per macro
# Every macro gets a buffer of its own beside its clock pins, fed from the
# tree buffer whose output, plus the branch to the macro and the new buffer,
# comes nearest the target. Hanging the pins straight on tree nets piled up
# to five macros on one net and gave them over a nanosecond of slew. The
# branch is costed as a wire on M5 (Elmore delay, 0.0016 ps/um2) and the
# buffer as 25 ps; a micrometre of branch also counts 0.1 ps, so that near
# buffers win among equals.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 25.0
set attached 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $inst "clock_net_[[$iterm getMTerm] getName]"]
    if {$property ne "NULL"} {
      lappend pins $iterm
      odb::dbProperty_destroy $property
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found px py

  set best ""
  set best_cost Inf
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    set arrival [expr {[arrival_ps "[$buffer getName]/Y"] + 0.0016 * $distance * $distance + $buffer_delay}]
    set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no tree buffer for [$inst getName]"
  }

  set name "macro_clock_buffer_$macro_count"
  set clock_buffer [odb::dbInst_create $block $buffer_master $name]
  $clock_buffer setLocation [expr {$px - 3 * $dbu}] $py
  $clock_buffer setPlacementStatus PLACED
  [$clock_buffer findITerm A] connect [[$best findITerm Y] getNet]
  set macro_net [odb::dbNet_create $block "${name}_clk"]
  $macro_net setSigType CLOCK
  [$clock_buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
    incr attached
  }
  incr macro_count
}
global_connect
detailed_placement
puts "Macro clocks: $attached pins on $macro_count new buffers"

# Second pick
# The estimate above comes out late by a few tens of picoseconds, mostly in
# the new buffer and the extra load on its source. Each macro's source is
# picked once more, aiming early by the error that the first pick showed.
estimate_parasitics -placement
set corrections {}
foreach clock_buffer [$block getInsts] {
  if {![string match macro_clock_buffer_* [$clock_buffer getName]]} {
    continue
  }
  set error 0.0
  foreach iterm [[[$clock_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set error [expr {[arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] - $target}]
    }
  }
  lappend corrections $clock_buffer $error
}
foreach {clock_buffer error} $corrections {
  lassign [$clock_buffer getLocation] px py
  set aim [expr {$target - $error}]
  set best ""
  set best_cost Inf
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
    set arrival [expr {[arrival_ps "[$buffer getName]/Y"] + 0.0016 * $distance * $distance + $buffer_delay}]
    set cost [expr {abs($arrival - $aim) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  set input [$clock_buffer findITerm A]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
}

# Macro clock arrivals against the target
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match macro_clock_buffer_* [$net getName]]} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        puts "Macro clock [format %-34s $pin] [format %6.1f [arrival_ps $pin]] ps"
      }
    }
  }
}
