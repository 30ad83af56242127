# Constraints of one mode as plain SDC, each command with the comment above it in the source

# The constraints are sourced at global level and set variables of their
# own, so this script keeps its state in a namespace.
namespace eval handoff {}

proc fail {message} {
  puts "FAIL  sdc $::handoff::level $::handoff::mode: $message"
  exit 1
}

set handoff::level $::env(HANDOFF_LEVEL)
set handoff::mode $::env(HANDOFF_MODE)
set handoff::root $::env(HANDOFF_ROOT)
set handoff::output $::env(HANDOFF_OUTPUT)
set handoff::reference $::env(HANDOFF_REFERENCE)
set handoff::design xchg_$::handoff::level
set handoff::source_file [file normalize $::handoff::root/constraints/$::handoff::design.sdc]

# Design at the slow corner, where the port budgets take their reference
# register
source $::handoff::root/scripts/checks/libraries.tcl
set libraries [mend_clock_gate [kit_libraries $::env(HANDOFF_PLATFORM) SS] [file dirname $::handoff::reference]/liberty_$::handoff::mode]
if {$::handoff::level eq "top"} {
  lappend libraries $::env(HANDOFF_SLICE_LIB)
}
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Source comments
set handle [open $::handoff::source_file]
set handoff::source_lines [split [read $handle] \n]
close $handle

proc comment_above {line} {
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::handoff::source_lines $index]]
    if {[string index $text 0] ne "#"} {
      break
    }
    set block [linsert $block 0 $text]
  }
  return [list [expr {$index + 2}] $block]
}

# Objects as queries by name
proc query_of {objects} {
  set groups {}
  foreach object $objects {
    set type [sta::object_type $object]
    switch $type {
      Port { set command get_ports; set name [get_full_name $object] }
      Pin { set command get_pins; set name [get_full_name $object] }
      Instance { set command get_cells; set name [get_full_name $object] }
      Net { set command get_nets; set name [get_full_name $object] }
      Clock { set command get_clocks; set name [get_name $object] }
      LibertyCell { set command get_lib_cells; set name "[get_name [$object liberty_library]]/[get_name $object]" }
      default { fail "no query for an object of type $type" }
    }
    dict lappend groups $command $name
  }
  if {[dict exists $groups get_ports]} {
    dict set groups get_ports [whole_buses [dict get $groups get_ports]]
  }
  set queries {}
  dict for {command names} $groups {
    lappend queries "\[$command [list $names]\]"
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries { }]\]"
}

# A bus whose every bit is in the list is written as one pattern.
proc whole_buses {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      set pattern "$base\[*\]"
      if {[llength [dict get $bits $base]] == [llength [get_ports -quiet $pattern]]} {
        if {$pattern ni $written} {
          lappend written $pattern
        }
        continue
      }
    }
    lappend written $name
  }
  return $written
}

proc is_collection {word} {
  if {$word eq ""} {
    return 0
  }
  foreach element $word {
    if {![sta::is_object $element]} {
      return 0
    }
  }
  return 1
}

# Recording
# Every constraint command is replaced by one that notes the call, when it
# comes straight from the constraints file, and then runs the original. The
# original takes the wrapper's frame by tailcall, because OpenSTA reads the
# calling frames' commands as lists to find the file line.
set handoff::exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups}
set recorded_commands [concat $::handoff::exceptions {create_clock create_generated_clock set_clock_uncertainty
  set_propagated_clock set_clock_latency set_clock_transition set_timing_derate set_driving_cell
  set_load set_input_delay set_output_delay set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_sense group_path}]
set handoff::records {}
foreach command $recorded_commands {
  rename $command ::handoff_original_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set frame [info frame -1]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::handoff::source_file} {
      set words [list @COMMAND@]
      foreach word $args {
        if {[is_collection $word]} {
          lappend words [list query [query_of $word]]
        } else {
          lappend words [list word $word]
        }
      }
      lappend ::handoff::records [list [dict get $frame line] $words]
    } else {
      lappend ::handoff::outside "@COMMAND@ from [dict get $frame type]"
    }
    tailcall ::handoff_original_@COMMAND@ {*}$args
  }]
}
set handoff::outside {}

set ::SIGNOFF_MODE $::handoff::mode
set ::clock_tree_built 1
cd $::handoff::root
source $::handoff::source_file
if {[llength $::handoff::outside]} {
  fail "constraint commands outside the constraints file: [lsort -unique $::handoff::outside]"
}
write_sdc -no_timestamp $::handoff::reference

# Output
set handle [open $::handoff::output w]
puts $handle "# Generated by scripts/handoff/write_sdc.tcl from constraints/$::handoff::design.sdc in mode $::handoff::mode"
puts $handle "# Times in ps, capacitances in fF. The reference pins of the port delays are the"
puts $handle "# registers nearest the clock's mean arrival at the slow corner."
set last_comment -1
set count 0
foreach record $::handoff::records {
  lassign $record line words
  lassign [comment_above $line] comment_start comment
  set command [lindex $words 0]
  if {$command in $::handoff::exceptions && ![llength $comment]} {
    fail "$command at line $line of the constraints has no reason above it"
  }
  if {[llength $comment] && ($comment_start != $last_comment || $command in $::handoff::exceptions)} {
    puts $handle ""
    foreach text $comment {
      puts $handle $text
    }
    set last_comment $comment_start
  }
  set text $command
  foreach word [lrange $words 1 end] {
    lassign $word kind value
    if {$kind eq "query"} {
      append text " $value"
    } else {
      append text " [list $value]"
    }
  }
  puts $handle $text
  incr count
}
close $handle
puts "PASS  sdc $::handoff::level $::handoff::mode: $count commands written to $::handoff::output"
