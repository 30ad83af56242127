# Broadcast buffers into the ping-pong wrappers copied by place (the top's change, before its repair)

# The MBIST engine broadcasts its pattern, enables and address to the BIST
# multiplexers and scan bypass of all four ping-pong wrappers, whose cells
# stand along the macros' 84 um pin edges. The flow's buffer tree ends in one
# buffer for up to 98 of them: in capture mode at SS, u_pp_mem_1/wire18192
# (BUFx24, 64 loads, 70 fF) took 56 ps and its farthest load, an XOR of the
# scan bypass, another 134 ps, so the pattern reached ping-pong macro 1's
# miss register with 3.5 ps to spare after the first ECO round
# (top-signoff-12). Each last
# buffer of such a tree, with more than broadcast_group loads and most of
# them in the wrappers, is copied once for each further group of loads that
# lie next to each other along the pin edge. Each copy takes the buffer's
# input and stands at its group's centre, so no stage is added and every
# branch stays short.
#
# Reads from the change script: block. Sets broadcast_copies.

set broadcast_group 16
set broadcast_unit [$block getDbUnitsPerMicron]
set broadcast_copies 0
set broadcast_nets_made 0

proc broadcast_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

set broadcast_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  set inside 0
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[string match u_pp_mem_* [[$iterm getInst] getName]]} {
        incr inside
      }
      if {[broadcast_buffer [$iterm getInst]]} {
        incr buffer_loads
      }
    }
  }
  # A tree's end drives logic, and a buffer or two at most
  if {$driver ne "" && $buffer_loads <= 2 && [broadcast_buffer $driver] && [llength $loads] > $broadcast_group \
      && $inside >= 0.75 * [llength $loads]} {
    lappend broadcast_nets [list $net $driver $loads]
  }
}

foreach entry $broadcast_nets {
  lassign $entry net driver
  set net_name [$net getName]
  # The loads are read again here: a net that feeds a tree end handled
  # before it now also drives that end's copies, which move with their
  # group. Taken from the first reading, those copies were left on the
  # destroyed net, 24 of them undriven (found by sign-off's structure check
  # in the first release run of 1.0.1).
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend placed [list $x $y $iterm]
  }

  # Groups along the pin edge, in columns of 20 um (a wrapper's side of its
  # bank channel); the group nearest the buffer stays on it
  set placed [lsort -integer -index 1 $placed]
  set columns {}
  foreach load $placed {
    dict lappend columns [expr {[lindex $load 0] / (20 * $broadcast_unit)}] $load
  }
  set groups {}
  dict for {column members} $columns {
    for {set first 0} {$first < [llength $members]} {incr first $broadcast_group} {
      lappend groups [lrange $members $first [expr {$first + $broadcast_group - 1}]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set centres {}
  set nearest 0
  set nearest_distance ""
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    lappend centres [list $x $y]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }

  # Every group gets a net of its own, the nearest one on the buffer itself,
  # so that no net keeps the extraction of the whole tree end.
  set input_net [[$driver findITerm A] getNet]
  set index 0
  foreach group $groups centre $centres {
    if {$index == $nearest} {
      set buffer $driver
      set group_net [odb::dbNet_create $block eco_broadcast_net_[incr broadcast_nets_made]]
      [$driver findITerm Y] disconnect
    } else {
      set name eco_broadcast_copy_[incr broadcast_copies]
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      $buffer setLocation {*}$centre
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block eco_broadcast_net_[incr broadcast_nets_made]]
      [$buffer findITerm A] connect $input_net
    }
    [$buffer findITerm Y] connect $group_net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    incr index
  }
  odb::dbNet_destroy $net
  puts [format "Broadcast: %s (%s), %d loads in %d groups" $net_name [[$driver getMaster] getName] \
    [llength $loads] [llength $groups]]
}

# Every copy's input and every new net must have a driver
proc broadcast_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set broadcast_undriven {}
foreach inst [$block getInsts] {
  if {[string match eco_broadcast_copy_* [$inst getName]] && ![broadcast_driven [[$inst findITerm A] getNet]]} {
    lappend broadcast_undriven [$inst getName]/A
  }
}
foreach net [$block getNets] {
  if {[string match eco_broadcast_net_* [$net getName]] && ![broadcast_driven $net]} {
    lappend broadcast_undriven [$net getName]
  }
}
if {[llength $broadcast_undriven] > 0} {
  utl::error FLW 995 "Broadcast: [llength $broadcast_undriven] copies or nets without a driver, first [lrange $broadcast_undriven 0 4]"
}
puts "Broadcast: $broadcast_copies buffer copies on [llength $broadcast_nets] nets into the ping-pong wrappers, every copy driven"
