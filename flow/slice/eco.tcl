# Engineering change on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
set start [clock seconds]

# A level's own step on load, where ECO_POST_LOAD_TCL names one (the top's
# slice master, eco_slice_pins.tcl)
if {[info exists ::env(ECO_POST_LOAD_TCL)] && $::env(ECO_POST_LOAD_TCL) ne ""} {
  source $::env(ECO_POST_LOAD_TCL)
}

# Nets that share a cell's name
# The netlist readers in sign-off take a net and a cell of one name for a
# clash (the top's clock stage nets in run top-signoff-3), so such a net
# takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Names: $renamed nets renamed apart from their cells"

# Modes
# Each mode's constraints are read over the last ones, so every pin that
# any mode holds by case analysis is freed before the next mode is read.
# Those pins are the ones that the database's own constraints hold: the
# flow reads the modes in turn too and writes out what the last one left,
# which hides every path from the BIST select in its timing. Where
# ECO_MODES is empty, the flow's constraints alone are used, freed as well.
set case_objects {}
set file [open $::env(RESULTS_DIR)/6_0_eco_in.sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
    lappend case_objects $objects
  }
}
close $file

proc free_cases {} {
  foreach objects $::case_objects {
    eval "unset_case_analysis $objects"
  }
}

proc read_mode {mode} {
  free_cases
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XCHG_SDC)
}

set setup_modes {capture func bist}
set hold_modes {func shift capture bist}
if {[info exists ::env(ECO_MODES)]} {
  set setup_modes $::env(ECO_MODES)
  set hold_modes $::env(ECO_MODES)
}

proc report_modes {label} {
  global hold_modes
  if {[llength $hold_modes] == 0} {
    puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  foreach mode $hold_modes {
    read_mode $mode
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $mode \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
}
free_cases

# Placement and connections before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}
remove_fillers

# Wires aside
# The incremental global route takes the wires off every net that it routes
# again, which includes the nets of a cell that only changed its threshold
# flavour. The wires are detached from their nets for the change and put
# back at the end on every net whose pins stayed as they were.
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    dict set wires [$net getName] $wire
    $wire detach
  }
}

# Clock gates
# A gate left at ICGx1 can take over 100 ps at FF to drive its subtree, so
# its registers are clocked late against the ungated ones. That costs hold
# on the scan inputs that they capture and skew at the ports.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized_gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr sized_gates
  }
}
puts "Clock gates: $sized_gates sized up to [$gate_master getName]"

# Parasitics
# The resizer estimates the nets that it changes from placement, and every
# other net keeps its extracted parasitics at each corner.
# Sign-off's own extraction is used where ECO_PARASITICS names its folder.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement
set spef_files {}
foreach {corner name} {slow SS fast FF} {
  set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    set spef $::env(ECO_PARASITICS)/$name.spef
  }
  puts "Parasitics: $corner corner from $spef"
  read_spef -corner $corner $spef
  dict set spef_files $corner $spef
}

# The extraction read again after a change
# read_spef gives every net in the file its extracted parasitics, so a net
# whose pins the change has altered would be timed by an extraction of the
# pins that it had: a buffer hung on a clock net far from its wire was timed
# as if at the driver. Each step that reads the extraction again after a
# change therefore reads a copy without the nets whose pins differ from the
# start (flow/scripts/spef_drop_nets.py), and those nets keep the placement
# estimate that the step makes first, as new nets do.
proc read_extraction {} {
  global block connections spef_files
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      lappend changed_nets $name
    }
  }
  set listing $::env(RESULTS_DIR)/6_0_eco_changed_nets.txt
  set handle [open $listing w]
  puts $handle [join $changed_nets "\n"]
  close $handle
  foreach {corner name} {slow SS fast FF} {
    set copy $::env(RESULTS_DIR)/6_0_eco_$name.spef
    set message [exec python3 $::env(XCHG_ROOT)/flow/scripts/spef_drop_nets.py \
      [dict get $spef_files $corner] $copy $listing]
    puts "Parasitics: $corner corner again, $message"
    read_spef -corner $corner $copy
    file delete $copy
  }
}

# Port registers near the mean clock arrival
# Sign-off holds every register on a port path to 5% of the period around
# the mean clock arrival of all registers. Registers that lie later than
# 95% of that get a leaf buffer of their own, a copy of their leaf's buffer
# hung on the net above it and placed among them, which takes out the slow
# last stage of their leaf. Moving them onto another leaf instead gave clock
# slews of 73 ps against 60 in a trial on slice-drt-3. Port paths are found
# in func mode, where the test controls are constant, and the mode's case
# analysis is freed again afterwards, which leaves the flow's constraints.
# Where the modes can't be read (ECO_MODES empty), the flow's constraints
# are used if ECO_PORTS_FREE is set (the top), and the step is left out
# otherwise. The test controls then count as no port, since every scan
# flip-flop lies behind scan_en.
set moved 0
set port_step [expr {[llength $setup_modes] > 0 || [info exists ::env(ECO_PORTS_FREE)]}]
if {$port_step} {
  if {[llength $setup_modes] > 0} {
    read_mode func
  }
  set core_clock [get_clocks clk]
  set period [get_property $core_clock period]
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_property $port name] ni {test_mode scan_en}} {
      lappend data_inputs $port
    }
  }
  set ::port_register_names {}
  foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells] \
      [get_fanout -from $data_inputs -endpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend ::port_register_names [$inst getName]
    }
  }
  set ::port_register_names [lsort -unique $::port_register_names]

  # Each register's distance from the mean is read as sign-off reads it
  # (flow/scripts/port_window.tcl): the latency of its active edge, midway
  # between early and late, against the mean of every register, at each
  # loaded corner, and the larger of the two counts. The step read the late
  # arrival at SS against the flip-flops' mean before, which put the mean
  # about 48 ps later than sign-off's (top-eco-24 against top-signoff-19).
  # A register at more than ECO_PORT_LATE of the window (5% of the period)
  # after the mean is moved.
  source $::env(XCHG_ROOT)/flow/scripts/port_window.tcl
  set ::port_window [expr {0.05 * $period}]
  port_window_report "before the change" clk $::port_register_names $::port_window
  lassign [port_window_latencies clk] latencies means
  set offsets [port_window_offsets $latencies $means $::port_register_names]
  set late_fraction [expr {[info exists ::env(ECO_PORT_LATE)] ? $::env(ECO_PORT_LATE) : 0.9}]
  set late {}
  dict for {register offset} $offsets {
    set iterm [[$block findInst $register] findITerm CLK]
    if {$iterm eq "NULL" || $offset < $late_fraction * $::port_window} {
      continue
    }
    dict set late [[$iterm getNet] getName] $register $offset
  }

  # A later round (make eco2-top) reads a database whose first round has
  # made eco_clock_leaf_1 and up: new leaves take the next free names, since
  # dbInst_create gives NULL for a name that is taken (top-eco-21).
  set leaf_index 0
  set new_leaves {}
  set ::moved_registers {}
  dict for {leaf_name members} $late {
    set leaf_net [$block findNet $leaf_name]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      puts "Port registers: [dict size $members] late on $leaf_name, which no buffer drives, left as they are"
      continue
    }
    set x 0
    set y 0
    dict for {register offset} $members {
      lassign [[$block findInst $register] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set name eco_clock_leaf_[incr leaf_index]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
      set name eco_clock_leaf_[incr leaf_index]
    }
    lappend new_leaves $name
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    $buffer setLocation [expr {$x / [dict size $members]}] [expr {$y / [dict size $members]}]
    $buffer setPlacementStatus PLACED
    # The net is named apart from its buffer, since a netlist reader takes a
    # cell and a wire of one name for a clash.
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    if {[$leaf_net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$leaf_net getNonDefaultRule]
    }
    [$buffer findITerm Y] connect $net
    dict for {register offset} $members {
      set iterm [[$block findInst $register] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      incr moved
      lappend ::moved_registers $register
      puts [format "Port registers: %s %+.1f ps from the mean, from %s onto %s" $register $offset $leaf_name $name]
    }

    # The nets up the tree, over buffers only: where ECO_LEAF_UP is set (the
    # top), the new buffer hangs that many levels above the leaf's own
    # input, which skips their delay.
    set levels {}
    set source_net [[$leaf_buffer findITerm A] getNet]
    set leaf_up [expr {[info exists ::env(ECO_LEAF_UP)] ? $::env(ECO_LEAF_UP) : 0}]
    # A leaf of latches alone (the chain-end lockup latches) may hang up to
    # ECO_LATCH_LEAF_UP levels up where that is set (the top). One level up,
    # on clock_pad_15_clk, the first round read them 57.3 ps after its mean
    # and sign-off 53.8 ps (top-eco-20, top-signoff-17); two levels up, on
    # the feed above that pad, the first round's repair stopped 56 ps short
    # of its aim (lockup-leaf-probe-1). So each level from ECO_LEAF_UP to
    # ECO_LATCH_LEAF_UP is tried with the latches on it and the extraction
    # read again without the changed nets, and the level whose latches all
    # lie inside ECO_PORT_LATE of the window, with the latest nearest
    # ECO_LATCH_AIM of the window after the mean, is kept: late enough to
    # leave the shift paths into the latches their time, and early enough
    # for the window.
    set latch_up $leaf_up
    if {[info exists ::env(ECO_LATCH_LEAF_UP)]} {
      set latches_only 1
      dict for {register offset} $members {
        if {![string match DLL* [[[$block findInst $register] getMaster] getName]]} {
          set latches_only 0
        }
      }
      if {$latches_only} {
        set latch_up $::env(ECO_LATCH_LEAF_UP)
      }
    }
    for {set level 0} {$level <= $latch_up} {incr level} {
      if {$level >= $leaf_up} {
        lappend levels $level $source_net
      }
      set parent ""
      foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [$iterm getInst]
        }
      }
      if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
        break
      }
      set source_net [[$parent findITerm A] getNet]
    }
    if {![llength $levels]} {
      lappend levels $level $source_net
    }
    if {[llength $levels] > 2} {
      set aim [expr {[info exists ::env(ECO_LATCH_AIM)] ? $::env(ECO_LATCH_AIM) : 0.5}]
      set best ""
      foreach {level candidate} $levels {
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        read_extraction
        lassign [port_window_latencies clk] latencies means
        set latest ""
        set earliest ""
        dict for {register offset} [port_window_offsets $latencies $means [dict keys $members]] {
          if {$latest eq "" || $offset > $latest} {
            set latest $offset
          }
          if {$earliest eq "" || $offset < $earliest} {
            set earliest $offset
          }
        }
        # A level that leaves a latch beyond ECO_PORT_LATE of the window on
        # either side is taken only where no level keeps them all inside.
        set bound [expr {$late_fraction * $::port_window}]
        set miss [expr {abs($latest - $aim * $::port_window)}]
        if {$latest > $bound || $earliest < -$bound} {
          set miss [expr {$miss + 1000.0}]
        }
        puts [format "Port registers: %s on %s (%d up), the latches %+.1f to %+.1f ps from the mean" \
          $name [$candidate getName] $level $earliest $latest]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $candidate]
        }
        [$buffer findITerm A] disconnect
      }
      set source_net [lindex $best 1]
    } else {
      set source_net [lindex $levels 1]
    }
    puts "Port registers: $name hangs on [$source_net getName]"
    [$buffer findITerm A] connect $source_net
  }
  puts [format "Port registers: %d moved onto %d new leaves" $moved [llength $new_leaves]]
  free_cases
} else {
  puts "Port registers: left alone, since the constraints are read only once"
}

# The moves are made outside the resizer, so the placement estimate and the
# extraction of the unchanged nets are read again for its bookkeeping.
if {$moved > 0} {
  estimate_parasitics -placement
  read_extraction
  if {[llength $setup_modes] > 0} {
    read_mode func
  }
  # Each moved register's distance from the mean afterwards, as sign-off reads it
  lassign [port_window_latencies clk] latencies means
  set latest ""
  dict for {register offset} [port_window_offsets $latencies $means $::moved_registers] {
    if {$latest eq "" || $offset > [lindex $latest 1]} {
      set latest [list $register $offset]
    }
  }
  puts [format "Port registers: the latest moved register %s %+.1f ps from the mean afterwards" {*}$latest]
  port_window_report "after the moves" clk $::port_register_names $::port_window
  free_cases
}

# A level's own steps ahead of the repair, where ECO_PRE_REPAIR_TCL names
# them (the top's macro clocks, slice derate and repeaters on nets round a
# block), in that order
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
  foreach script $::env(ECO_PRE_REPAIR_TCL) {
    source $script
  }
}

# Slew
# The flow's constraints leave the scan enable free, so that its nets are
# checked too.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_modes "Before timing repair"

# Setup in every sign-off mode
# Removing a buffer can leave its driver with the whole load, which put 35
# pins over the slew limit in a trial on slice-drt-3, so the repair only
# adds and resizes.
set setup_options {-skip_gate_cloning -skip_buffer_removal}
if {[llength $setup_modes] == 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_options -verbose
}
foreach mode $setup_modes {
  read_mode $mode
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_options -verbose
}

# Hold in every sign-off mode, at both corners
set hold_options {}
set buffer_limit [lindex [array get ::env HOLD_MAX_BUFFER_PERCENT] 1]
if {$buffer_limit ne ""} {
  lappend hold_options -max_buffer_percent $buffer_limit
}
if {[llength $hold_modes] == 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options -verbose
}
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options -verbose
}

# Slew once more, for the nets that the timing repair changed
free_cases
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_modes "After the change"
if {[info exists ::port_register_names]} {
  port_window_report "after the change" clk $::port_register_names $::port_window
  free_cases
}

# Masters with the same layout
# Threshold flavours of one cell differ only in their implant layers, so a
# swap between them keeps the cell's place and wires.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    continue
  }
  set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
  if {$old_master eq $master} {
    continue
  }
  if {[master_shapes $old_master] eq [master_shapes $master]} {
    incr swapped
  } else {
    dict set changed $name 1
  }
}

# Legal placement for new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, moved or were reconnected are rebuilt
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getOrigin]} {
    dict set changed $name 1
  }
}
set cleared {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set cleared $name 1
  }
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cleared [$net getName] 1
    }
  }
}
puts "Change: $swapped cells swapped in place, [dict size $changed] new, resized or moved,\
  [dict size $cleared] nets to route again, [expr {[clock seconds] - $start}] s"
global_route -end_incremental -verbose

# Wires back
# A net that the repair removed leaves its wire detached, which no net
# and no view refers to.
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  $wire attach $net
  if {[dict exists $cleared $name]} {
    odb::dbWire_destroy $wire
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
