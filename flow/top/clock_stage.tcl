# Top clock after the tree builder: leaf groups, common delay stage, tap check

# The flow sources this file inside a procedure, so what the procedures below
# share is global.
global block dbu stage_master groups slice_pins stage_side stage_loads spine stage_buffers
global row_height row_base row_spans block_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(XCHG_ROOT)/flow/top/clock_rows.tcl
set stage_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]

# Arrival of the core clock's rise at a pin, at each corner midway between
# its early and late value, as the port budgets read it (ps)
proc corner_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $times $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $times $corner $side]]
      }
      dict set times $corner $side $time
    }
    $paths finish
  }
  set result {}
  dict for {corner sides} $times {
    dict set result $corner [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
  }
  return $result
}

proc mean_arrival {pins} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [corner_arrival $pin] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer ahead of a pin, beside the pin's cell
proc buffer_before {iterm master name} {
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [clock_net ${name}_clk]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  return $inst
}

# Leaf groups
# Every register of the top belongs to one group: the clock gate above it,
# the port leaf that drives it, or the ungated tree of the top root. A group
# is delayed as a whole at its entry pin.
set top_root [$block findNet clock_top_root]
set groups {}
set entries {}
set open [list [list $top_root ungated]]
while {[llength $open]} {
  lassign [lindex $open 0] net group
  set open [lrange $open 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set gate_output [$inst findITerm GCLK]
    set buffer_output [$inst findITerm Y]
    if {$gate_output ne "NULL"} {
      dict set entries $name $iterm
      lappend open [list [$gate_output getNet] $name]
    } elseif {[string match clock_leaf_* $name]} {
      dict set entries $name [$inst findITerm A]
      lappend open [list [$buffer_output getNet] $name]
    } elseif {$buffer_output ne "NULL"} {
      if {[$buffer_output getNet] eq "NULL"} {
        continue
      }
      if {$group eq "ungated" && [[$buffer_output getNet] getName] eq "[$top_root getName]_regs"} {
        dict set entries ungated $iterm
      }
      lappend open [list [$buffer_output getNet] $group]
    } elseif {[$inst findITerm CLK] eq $iterm} {
      dict lappend groups $group [iterm_name $iterm]
    }
  }
}

if {![dict exists $entries ungated]} {
  utl::error FLW 983 "no entry buffer found for the ungated registers of clock_top_root"
}

proc group_means {} {
  update_arrivals
  set means {}
  dict for {group pins} $::groups {
    dict set means $group [mean_arrival $pins]
  }
  return $means
}

proc report_groups {means label} {
  set line "Clock groups $label:"
  dict for {group arrival} $means {
    append line [format "\n  %-64s %4d registers  SS %6.1f  FF %6.1f ps" $group \
      [llength [dict get $::groups $group]] [dict get $arrival slow] [dict get $arrival fast]]
  }
  puts $line
}

# Group balance
# Every group is brought to the latest group's mean at the slow corner by
# buffers at its entry, one for every pad step that it lies early. A second
# round adds or takes off pads with the step that the first one showed.
proc remove_pad {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set pad_step 22.0
set means [group_means]
report_groups $means "from the tree builder"
set latest -Inf
dict for {group arrival} $means {
  set latest [expr {max($latest, [dict get $arrival slow])}]
}
set pads {}
set pad_count 0
for {set round 0} {$round < 2} {incr round} {
  set changed {}
  dict for {group arrival} $means {
    if {![dict exists $entries $group]} {
      continue
    }
    set change [expr {int(floor(($latest - [dict get $arrival slow]) / $pad_step + 0.5))}]
    set chain [expr {[dict exists $pads $group] ? [dict get $pads $group] : {}}]
    if {$change > 0} {
      set entry [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [dict get $entries $group]}]
      for {set k 0} {$k < $change} {incr k} {
        set pad [buffer_before $entry $pad_master clock_pad_$pad_count]
        set entry [$pad findITerm A]
        lappend chain $pad
        incr pad_count
      }
    } elseif {$change < 0} {
      set change [expr {max($change, -[llength $chain])}]
      for {set k 0} {$k < -$change} {incr k} {
        remove_pad [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
    }
    if {$change != 0} {
      dict set pads $group $chain
      dict set changed $group [list $change [dict get $arrival slow]]
    }
  }
  set means [group_means]
  set steps {}
  dict for {group change} $changed {
    lassign $change count before
    lappend steps [expr {([dict get $means $group slow] - $before) / $count}]
  }
  if {[llength $steps]} {
    set pad_step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
}
set pad_total 0
dict for {group chain} $pads {
  incr pad_total [llength $chain]
}
report_groups $means "after $pad_total pad buffers ([format %.1f $pad_step] ps a pad at SS)"

proc top_mean {} {
  set sums {}
  set count 0
  dict for {group pins} $::groups {
    foreach pin $pins {
      dict for {corner time} [corner_arrival $pin] {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
      incr count
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# Slice insertion from the timing views
# The slice's registers sit between its clock pin's minimum and maximum clock
# tree path. The top's registers aim at the middle of that range.
proc slice_insertion {corner} {
  set view ""
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *xchg_slice_*.lib $lib]} {
      set view $lib
    }
  }
  if {$view eq ""} {
    utl::error FLW 980 "no slice timing view among the $corner libraries"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$start < 0} {
    utl::error FLW 981 "no clk pin in $view"
  }
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set values [regexp -all -inline {_clock_tree_path;[^\}]*?values\("([-0-9.]+)"\)[^\}]*?\}[^\}]*?values\("([-0-9.]+)"\)} $clock_pin]
  if {[llength $values] != 6} {
    utl::error FLW 982 "no minimum and maximum clock tree path on the clk pin of $view"
  }
  set sum 0.0
  foreach {match rise fall} $values {
    set sum [expr {$sum + $rise + $fall}]
  }
  return [expr {$sum / 4}]
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xchg_slice"} {
    lappend slice_pins [$inst getName]/clk
  }
}
set slice_arrival [mean_arrival $slice_pins]
set target {}
foreach corner {slow fast} {
  dict set target $corner [expr {[dict get $slice_arrival $corner] + [slice_insertion $corner]}]
}
set before [top_mean]
puts [format "Clock stage: slice pins SS %.1f FF %.1f, slice insertion SS %.1f FF %.1f, top registers SS %.1f FF %.1f ps" \
  [dict get $slice_arrival slow] [dict get $slice_arrival fast] [slice_insertion slow] [slice_insertion fast] \
  [dict get $before slow] [dict get $before fast]]

# Common delay stage
# A chain of the slice tree's buffers at the branch point, ahead of the top's
# branch, or ahead of the four slice branches when the top's own tree is the
# slower one. Its delay must meet the difference at both corners, and a
# buffer scales between corners differently from a wire, so both the number
# of buffers and the wire between them are chosen. The wire runs back and
# forth between two sites, so the branches start where they did.
set need_slow [expr {[dict get $target slow] - [dict get $before slow]}]
set need_fast [expr {[dict get $target fast] - [dict get $before fast]}]
set stage_loads {}
if {$need_slow * $need_fast < 0.0} {
  set stage_side none
} elseif {$need_slow >= 0.0} {
  set stage_side top
  lappend stage_loads [[$block findInst clock_trunk_top_0] findITerm A]
} else {
  set stage_side slices
  foreach pin $slice_pins {
    lappend stage_loads [[$block findInst clock_trunk_[lindex [split $pin /] 0]_0] findITerm A]
  }
  set need_slow [expr {-$need_slow}]
  set need_fast [expr {-$need_fast}]
}
set spine [$block findNet clock_trunk_spine_clk]
set stage_buffers {}

# The far site lies in the first direction from the branch point with free
# rows along the whole wire.
proc stage_direction {origin length} {
  lassign $origin x y
  foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
    lassign $direction dx dy
    set clear 1
    for {set step 0.0} {$step <= $length} {set step [expr {$step + 2.0}]} {
      if {![free [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $direction
    }
  }
  utl::error FLW 984 "no free rows within $length um of the branch point at $origin"
}

proc build_stage {count length} {
  foreach iterm $::stage_loads {
    $iterm disconnect
    $iterm connect $::spine
  }
  foreach inst $::stage_buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [$::block getNets] {
    if {[string match clock_stage_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set ::stage_buffers {}
  if {$count == 0} {
    return
  }
  set origin [location [[lindex $::stage_loads 0] getInst]]
  set direction [stage_direction $origin $length]
  set net $::spine
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $::block $::stage_master clock_stage_$k]
    set offset [expr {$k % 2 == 0 ? $length : 0.0}]
    $inst setLocation [expr {round(([lindex $origin 0] + [lindex $direction 0] * $offset) * $::dbu)}] \
      [expr {round(([lindex $origin 1] + [lindex $direction 1] * $offset) * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    # The net is named apart from its buffer for the netlist readers
    set net [clock_net clock_stage_${k}_clk]
    [$inst findITerm Y] connect $net
    lappend ::stage_buffers $inst
  }
  foreach iterm $::stage_loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc side_mean {} {
  if {$::stage_side eq "top"} {
    return [top_mean]
  }
  return [mean_arrival $::slice_pins]
}

proc stage_delay {count length base} {
  build_stage $count $length
  update_arrivals
  set after [side_mean]
  return [list [expr {[dict get $after slow] - [dict get $base slow]}] [expr {[dict get $after fast] - [dict get $base fast]}]]
}

if {$stage_side eq "none"} {
  puts [format "Clock stage: none, the top's registers are %.1f ps from the slices' at SS and %.1f ps at FF in opposite directions" \
    $need_slow $need_fast]
} else {
  # Chains of one and two buffers side by side give a buffer's delay and the
  # fixed part for the load that the chain takes over. The count is set at
  # SS, then the wire between the buffers takes up the rest, from its slope
  # at 20 um. Of every chain measured on the way, none included, the one
  # nearest the need at both corners is kept.
  set base [side_mean]
  set tried [list [list 0 0.0 0.0 0.0]]
  proc try_stage {count length} {
    upvar base base tried tried
    lassign [stage_delay $count $length $base] slow fast
    lappend tried [list $count $length $slow $fast]
    puts [format "Clock stage: %d buffers %.0f um apart give %.1f ps at SS and %.1f ps at FF" $count $length $slow $fast]
    return [list $slow $fast]
  }
  set one [try_stage 1 0.0]
  set two [try_stage 2 0.0]
  set buffer [expr {max(1.0, [lindex $two 0] - [lindex $one 0])}]
  set fixed [expr {[lindex $one 0] - $buffer}]
  set count [expr {max(1, int(floor(($need_slow - $fixed) / $buffer)))}]
  set short [expr {$count == 1 ? $one : ($count == 2 ? $two : [try_stage $count 0.0])}]
  set long [try_stage $count 20.0]
  set slope [expr {([lindex $long 0] - [lindex $short 0]) / 20.0}]
  if {$slope > 0.01 && [lindex $short 0] < $need_slow} {
    try_stage $count [expr {min(80.0, ($need_slow - [lindex $short 0]) / $slope)}]
  }
  set best {}
  set best_error Inf
  foreach candidate $tried {
    lassign $candidate count length slow fast
    set error [expr {max(abs($slow - $need_slow), abs($fast - $need_fast))}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  lassign $best count length
  lassign [stage_delay $count $length $base] slow fast
  puts [format "Clock stage: %d buffers %.0f um apart ahead of the %s branches, %.1f ps at SS and %.1f ps at FF against %.1f and %.1f needed" \
    $count $length $stage_side $slow $fast $need_slow $need_fast]
}

# Tap check
set after [top_mean]
set slice_arrival [mean_arrival $slice_pins]
# Each tap is read at the far end of its wire: the slice's clock pin, or the
# inputs that the top's tap drives.
set tap_line "Clock taps:"
foreach tap [concat [lmap pin $slice_pins {string cat clock_tap_ [lindex [split $pin /] 0]}] clock_tap_top] {
  set loads {}
  foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [iterm_name $iterm]
    }
  }
  set arrival [mean_arrival $loads]
  append tap_line [format "\n  %-20s SS %6.1f  FF %6.1f ps" $tap [dict get $arrival slow] [dict get $arrival fast]]
}
puts $tap_line
puts [format "Clock stage: top registers SS %.1f FF %.1f ps, slice registers SS %.1f FF %.1f ps" \
  [dict get $after slow] [dict get $after fast] \
  [expr {[dict get $slice_arrival slow] + [slice_insertion slow]}] [expr {[dict get $slice_arrival fast] + [slice_insertion fast]}]]
report_groups [group_means] "with the stage"
