# Core clock trunk, port leaves and the TAP clock ahead of the tree builder

# The flow sources this file inside a procedure, so what the procedures below
# share is global.
global block dbu trunk_master row_height row_base row_spans block_boxes

source $::env(XCHG_ROOT)/flow/top/macro_clock_detach.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

source $::env(XCHG_ROOT)/flow/top/clock_rows.tcl

# A net takes its driving buffer's name with _clk behind it: Verilog gives
# nets and instances one name space, so the same name for both would stop the
# netlist's readers.
proc clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  return $net
}

proc place_buffer {name point input_net output_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu - [$::trunk_master getWidth] / 2)}] [expr {round($y * $::dbu - [$::trunk_master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Buffered path between two points
# Buffers sit at most max_step apart along an L-shaped path. Where the path
# crosses a block, the buffer before it stands at the block's edge and the
# next one at the far edge, so the crossing is one wire on the top layer.
# Of the two L shapes, the one with the shorter crossings wins.
proc path_points {from to order} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {$order eq "vertical"} {
    set corner [list $x0 $y1]
  } else {
    set corner [list $x1 $y0]
  }
  return [list $from $corner $to]
}

proc point_at {points arc} {
  foreach {a b} [list [lindex $points 0] [lindex $points 1] [lindex $points 1] [lindex $points 2]] {
    set length [distance $a $b]
    if {$arc <= $length || $length == 0.0 && $arc <= 0.0} {
      set fraction [expr {$length > 0.0 ? $arc / $length : 0.0}]
      return [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set arc [expr {$arc - $length}]
  }
  return [lindex $points 2]
}

proc path_stops {from to max_step} {
  set best {}
  set best_hop Inf
  foreach order {vertical horizontal} {
    set points [path_points $from $to $order]
    set length [expr {[distance $from $to]}]
    set stops {}
    set last 0.0
    set hop 0.0
    set arc 0.0
    while {$length - $last > $max_step} {
      set stop ""
      for {set arc [expr {$last + $max_step}]} {$arc > $last + 1.0} {set arc [expr {$arc - 0.5}]} {
        if {[free [point_at $points $arc]]} {
          set stop $arc
          break
        }
      }
      if {$stop eq ""} {
        for {set arc [expr {$last + $max_step}]} {$arc < $length} {set arc [expr {$arc + 0.5}]} {
          if {[free [point_at $points $arc]]} {
            set stop $arc
            break
          }
        }
        if {$stop eq ""} {
          break
        }
        set hop [expr {max($hop, $stop - $last)}]
      }
      lappend stops [point_at $points $stop]
      set last $stop
    }
    if {$hop < $best_hop} {
      set best $stops
      set best_hop $hop
    }
  }
  return $best
}

proc buffer_path {name from to input_net max_step} {
  set net $input_net
  set index 0
  foreach stop [path_stops $from $to $max_step] {
    set next [clock_net "${name}_$index"]
    place_buffer "${name}_$index" $stop $net $next
    set net $next
    incr index
  }
  return $net
}

# Clock roots
set mux [$block findInst u_occ/u_clock_mux]
set core_net [[$mux findITerm Y] getNet]
set root_point [nearest_free [location $mux]]

# Core clock pin
# The pin reaches the clock controller 127 um away, which as one wire gives
# the controller's flip-flops an edge of 150 ps at TT. The wire is buffered
# at the pin and ends in a buffer beside the controller.
set core_port_net [$block findNet clk]
set controller_pins {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$core_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend controller_pins $iterm
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set controller_point [nearest_free [list [expr {$sum_x / [llength $controller_pins]}] [expr {$sum_y / [llength $controller_pins]}]]]
set pin_box [[lindex [$core_port_net getBTerms] 0] getBBox]
set core_pin_point [nearest_free [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [$pin_box yMax]]]]
foreach iterm $controller_pins {
  $iterm disconnect
}
set core_pin_net [clock_net clock_core_pin]
place_buffer clock_core_pin $core_pin_point $core_port_net $core_pin_net
set core_feed [buffer_path clock_core_feed $core_pin_point $controller_point $core_pin_net 80.0]
set controller_net [clock_net clock_core]
place_buffer clock_core $controller_point $core_feed $controller_net
foreach iterm $controller_pins {
  $iterm connect $controller_net
}

set slice_pins {}
set top_sinks {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 971 "expected 4 slice clock pins on [$core_net getName], found [llength $slice_pins]"
}

# Registers of the top, behind clock gates too
proc registers_below {sinks} {
  set found {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
      set next {}
      foreach load [[$gate_output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend next $load
        }
      }
      lappend found {*}[registers_below $next]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
set top_registers [registers_below $top_sinks]
set sum_x 0.0
set sum_y 0.0
foreach iterm $top_registers {
  lassign [location [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $top_registers]
set centre [nearest_free [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]

# Tap points
# A slice's tap wire ends just outside its clock pin, the top's at the centre
# of its registers, where the tree builder puts its root.
set taps {}
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found px py
  set box [$inst getBBox]
  set px [um $px]
  set py [um $py]
  if {abs($py - [um [$box yMin]]) < abs($py - [um [$box yMax]])} {
    set point [list $px [expr {[um [$box yMin]] - 2.5}]]
  } else {
    set point [list $px [expr {[um [$box yMax]] + 2.5}]]
  }
  dict set taps [$inst getName] [nearest_free $point]
}
dict set taps top $centre

# Branch point
# The point nearest to every tap at once (in the Manhattan sense) is found in
# coordinates turned by 45 degrees, where the distance becomes a maximum of two.
set u_values {}
set v_values {}
dict for {name point} $taps {
  lassign $point x y
  lappend u_values [expr {$x + $y}]
  lappend v_values [expr {$x - $y}]
}
set u [expr {([tcl::mathfunc::min {*}$u_values] + [tcl::mathfunc::max {*}$u_values]) / 2}]
set v [expr {([tcl::mathfunc::min {*}$v_values] + [tcl::mathfunc::max {*}$v_values]) / 2}]
set branch_point [nearest_free [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]]

# Branch shape
# Every branch has two buffers after the branch point, the second being the
# tap buffer, and the same three wire lengths, so that all taps arrive
# together at every corner. The tap buffer stands within 20 um of the tap,
# because a slice clock pin at the end of a long wire has too slow an edge.
# The branch that must cross a block sets the other two lengths: its first
# buffer stands at the last free row before the block.
proc best_split {from to} {
  set length [distance $from $to]
  set best {}
  set best_step Inf
  foreach order {vertical horizontal} {
    set points [path_points $from $to $order]
    set free_arcs {}
    for {set arc 1.0} {$arc < $length - 1.0} {set arc [expr {$arc + 0.5}]} {
      if {[free [point_at $points $arc]]} {
        lappend free_arcs $arc
      }
    }
    foreach second $free_arcs {
      if {$length - $second > 20.0} {
        continue
      }
      foreach first $free_arcs {
        if {$first >= $second} {
          break
        }
        set step [expr {max($first, $second - $first)}]
        if {$step < $best_step - 0.01} {
          set best_step $step
          set best [list $first $second $step]
        }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 973 "no free row beside the tap at $to"
  }
  return $best
}

set length 0.0
dict for {name point} $taps {
  set length [expr {max($length, [distance $branch_point $point])}]
}
set longest ""
set longest_step 0.0
dict for {name point} $taps {
  set split [best_split $branch_point $point]
  if {[lindex $split 2] > $longest_step} {
    set longest $name
    set longest_step [lindex $split 2]
    lassign $split first second
  }
}
set first_wire $first
set second_wire [expr {$second - $first}]
set third_wire [expr {$length - $second}]

# The top's tap must lie at least the long wire less the two short ones from
# the branch point, or no branch of these lengths reaches it. If the centre
# of the top's registers is closer, the tap moves straight away from the
# branch point, and the tree builder's root wire takes up the difference.
set reach [expr {$second_wire - $first_wire - $third_wire + 4.0}]
set top_tap [dict get $taps top]
set top_distance [distance $branch_point $top_tap]
if {$top_distance < $reach} {
  set scale [expr {$reach / max($top_distance, 1.0)}]
  set top_tap [nearest_free [list \
    [expr {[lindex $branch_point 0] + $scale * ([lindex $top_tap 0] - [lindex $branch_point 0])}] \
    [expr {[lindex $branch_point 1] + $scale * ([lindex $top_tap 1] - [lindex $branch_point 1])}]]]
  dict set taps top $top_tap
}
puts [format "Clock trunk: branch point (%.1f, %.1f), branches of %.1f um set by %s, wires %.1f + %.1f + %.1f um" \
  {*}$branch_point $length $longest $first_wire $second_wire $third_wire]

proc on_ring {centre radius step} {
  lassign $centre x y
  set points {}
  for {set dx -$radius} {$dx <= $radius + 0.01} {set dx [expr {$dx + $step}]} {
    set dy [expr {$radius - abs($dx)}]
    lappend points [list [expr {$x + $dx}] [expr {$y + $dy}]]
    if {$dy > 0.0} {
      lappend points [list [expr {$x + $dx}] [expr {$y - $dy}]]
    }
  }
  return $points
}

# Two buffer sites per branch: the second on a ring of the third wire's
# length round the tap, the first on a ring of the first wire's length round
# the branch point, the second wire's length from the second. Of the
# solutions, the one whose first buffer lies nearest the straight path wins.
set branch_stops {}
set first_ring [on_ring $branch_point $first_wire 0.5]
dict for {name tap} $taps {
  set best {}
  set best_cost Inf
  set straight [point_at [path_points $branch_point $tap vertical] [expr {[distance $branch_point $tap] / 2}]]
  foreach second [on_ring $tap $third_wire 0.5] {
    if {![free $second]} {
      continue
    }
    foreach first $first_ring {
      if {abs([distance $second $first] - $second_wire) > 1.0 || ![free $first]} {
        continue
      }
      set cost [distance $first $straight]
      if {$cost < $best_cost} {
        set best [list $first $second]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 972 "no branch of [format %.1f+%.1f+%.1f $first_wire $second_wire $third_wire] um reaches the tap of $name"
  }
  dict set branch_stops $name $best
}

# Trunk buffers
# The multiplexer drives one root buffer beside it, which drives one buffer
# per branch at the branch point, so that no two branches share a wire.
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root_output [clock_net clock_trunk_spine]
place_buffer clock_trunk_root $root_point $core_net $root_output

set tap_nets {}
dict for {name stops} $branch_stops {
  lassign $stops first second
  set branch_net [clock_net clock_trunk_${name}_0]
  place_buffer clock_trunk_${name}_0 $branch_point $root_output $branch_net
  set first_net [clock_net clock_trunk_${name}_1]
  place_buffer clock_trunk_${name}_1 $first $branch_net $first_net
  set tap_net [clock_net clock_tap_$name]
  place_buffer clock_tap_$name $second $first_net $tap_net
  dict set tap_nets $name $tap_net
  puts [format "Clock trunk: %-9s buffers at (%.1f, %.1f) (%.1f, %.1f), tap at (%.1f, %.1f)" \
    $name {*}$first {*}$second {*}[dict get $taps $name]]
}
foreach iterm $slice_pins {
  $iterm connect [dict get $tap_nets [[$iterm getInst] getName]]
}

# Top root
# The top's sinks hang on the root net below the top's tap. The common delay
# stage goes in between after the tree is built (clock_stage.tcl).
set top_root [dict get $tap_nets top]
$top_root rename clock_top_root
foreach iterm $top_sinks {
  $iterm connect $top_root
}

# Port leaves
# The ungated registers on each interface's ports get a leaf buffer of their
# own, fed from the top root by a buffered path, so that they can be set to
# the top's mean arrival on their own.
proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)|fakeram|xchg_slice} [[$inst getMaster] getName]]
}

proc port_registers {patterns direction} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  set seen {}
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_sequential $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other isSpecial]} {
          continue
        }
        if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets $next
        }
      }
    }
  }
  return [dict values $found]
}

set interfaces {
  ingress {{s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser} {s_axis_tready}}
  egress  {{m_axis_tready} {m_axis_*}}
  scan    {{scan_in*} {scan_out*}}
}
set leaf_nets {}
dict for {interface patterns} $interfaces {
  lassign $patterns inputs outputs
  set registers [concat [port_registers $inputs in] [port_registers $outputs out]]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $top_root || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    lappend pins $clock_pin
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $pins]} {
    continue
  }
  set leaf_point [nearest_free [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]]
  set feed [buffer_path clock_feed_$interface [dict get $taps top] $leaf_point $top_root 80.0]
  set leaf_net [clock_net clock_leaf_$interface]
  place_buffer clock_leaf_$interface $leaf_point $feed $leaf_net
  foreach iterm $pins {
    move_pin $iterm $leaf_net
  }
  dict set leaf_nets $interface $leaf_net
  puts [format "Clock leaves: %-7s %3d registers at (%.1f, %.1f)" $interface [llength $pins] {*}$leaf_point]
}

# TAP clock
# tck is buffered at its south-edge pin and again beside the TAP controller,
# which drives the controller and the data-register clock multiplexer.
set tck_net [$block findNet tck]
set tck_pin [lindex [$tck_net getBTerms] 0]
set pin_box [$tck_pin getBBox]
set tck_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$tck_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tck_sinks $iterm
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set tck_point [nearest_free [list [expr {$sum_x / [llength $tck_sinks]}] [expr {$sum_y / [llength $tck_sinks]}]]]
set pin_point [nearest_free [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [$pin_box yMax]]]]
foreach iterm $tck_sinks {
  $iterm disconnect
}
set tck_pin_net [clock_net clock_tck_pin]
place_buffer clock_tck_pin $pin_point $tck_net $tck_pin_net
set tck_feed [buffer_path clock_tck_feed $pin_point $tck_point $tck_pin_net 80.0]
set tck_tap [clock_net clock_tck]
place_buffer clock_tck $tck_point $tck_feed $tck_tap
foreach iterm $tck_sinks {
  $iterm connect $tck_tap
}

# TAP data-register clock
# The data-register clock reaches status registers beside every slice and in
# the channel between S0 and S1. The tree builder left them on wires of 100 um
# on average, 70 ps of edge at TT. Each group of registers within 20 um gets
# a leaf buffer of its own, fed from a root buffer at the data-register
# multiplexer by a buffered path of its own.
set dr_net [$block findNet u_tap/dr_clock]
set dr_driver ""
set dr_pins {}
foreach iterm [$dr_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set dr_driver $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend dr_pins $iterm
  }
}
set dr_origin [location [$dr_driver getInst]]
set clusters {}
while {[llength $dr_pins]} {
  set seed [location [[lindex $dr_pins 0] getInst]]
  for {set pass 0} {$pass < 3} {incr pass} {
    set members {}
    set others {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $dr_pins {
      set point [location [$iterm getInst]]
      if {[distance $point $seed] <= 20.0} {
        lappend members $iterm
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      } else {
        lappend others $iterm
      }
    }
    if {![llength $members]} {
      set members [list [lindex $dr_pins 0]]
      set others [lrange $dr_pins 1 end]
      break
    }
    set seed [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  lappend clusters [list [nearest_free $seed] $members]
  set dr_pins $others
}
set dr_origin [nearest_free $dr_origin]
set dr_root [clock_net clock_status_root]
place_buffer clock_status_root $dr_origin $dr_net $dr_root
set index 0
foreach cluster $clusters {
  lassign $cluster point members
  set start [clock_net clock_status_start_$index]
  place_buffer clock_status_start_$index $dr_origin $dr_root $start
  set feed [buffer_path clock_status_feed_$index $dr_origin $point $start 80.0]
  set leaf_net [clock_net clock_status_$index]
  place_buffer clock_status_$index $point $feed $leaf_net
  foreach iterm $members {
    move_pin $iterm $leaf_net
  }
  incr index
}
puts "Clock leaves: [llength $clusters] leaf buffers for the TAP data registers"

# Clock gates
# The synthesized gates are the smallest high-Vt ones, which take 60 to 80 ps
# at SS to drive a gated tree. Every gate under the top root becomes the
# low-Vt four-times gate, so that gated registers arrive with the rest.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set resized 0
foreach iterm [$top_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm GCLK] ne "NULL" && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "Clock gates: $resized resized to [$gate_master getName]"

# Tree builder nets
# The tree builder builds the top root and every clock gate's net below it,
# and leaves the trunk and the TAP clocks as they are.
set tree_nets [list [$top_root getName]]
foreach iterm [$top_root getITerms] {
  set gate_output [[$iterm getInst] findITerm GCLK]
  if {[$iterm isInputSignal] && $gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
    lappend tree_nets [[$gate_output getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
puts "Clock trunk: [llength $tree_nets] nets left to the tree builder"
