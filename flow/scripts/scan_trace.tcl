# Scan path tracing for the restitch at both levels

proc scan_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  return $output
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The cell that a net carries from, through any buffers
proc source_inst {net} {
  set inst [driver_inst $net]
  while {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
      return NULL
    }
    set inst [driver_inst $input_net]
  }
  return $inst
}

proc is_lockup {inst} {
  return [expr {$inst ne "NULL" && [string match DLL* [[$inst getMaster] getName]]}]
}

# The scan successor of a net: a flip-flop's scan input or a lockup latch's
# data input, found through any buffers
proc scan_successor {net} {
  set open [list $net]
  set found {}
  while {[llength $open]} {
    set current [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend open $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "net [$net getName] has [llength $found] scan successors"
  }
  return [lindex $found 0]
}

# Buffers left without a load
# Repair buffers and hold buffers on the old shift paths now drive nothing.
# Returns the number removed.
proc remove_unloaded_buffers {block touched} {
  set removed 0
  set destroyed {}
  while {[llength $touched]} {
    set net [lindex $touched 0]
    set touched [lrange $touched 1 end]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$input_net ne "NULL"} {
      lappend touched $input_net
    }
  }
  return $removed
}
