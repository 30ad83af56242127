# Repeaters on nets that go round a hardened block (the top's change, before its repair)

# The resizer estimates a net that it buffers by a straight line from pin to
# pin, which over a hardened block is no route at all. On the top of
# top-drt-3, ten of S0's link nets went round S1 through the 6 um channel
# between S1 and the notch on M3 and M4 (178 um, 5.5 kOhm in sign-off's
# extraction). Their registers' D pins saw up to 361 ps at SS against the
# kit's 320 ps, and repair_design put no repeater on them (top-eco-3,
# top-signoff-4). So each net with a load pin over the limit less the
# margin in the extracted parasitics, whose driver and that load lie on
# opposite sides of a block (the straight line between them crosses it),
# gets one repeater. It stands beside the middle of that line, moved out to
# the block's nearest edge where the middle lies over the block, and it
# drives all of the net's loads. The detailed placement after the repair
# makes its place legal, and the router then routes two halves.
#
# Reads from the change script: block. Sets round_block_repeaters.

set round_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set round_unit [$block getDbUnitsPerMicron]
set round_clearance [expr {round(1.5 * $round_unit)}]
set round_cell BUFx12f_ASAP7_75t_L

set round_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend round_blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc round_inside {x y} {
  foreach entry $::round_blocks {
    lassign $entry name x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $entry
    }
  }
  return ""
}

# Whether the straight line between two points passes over a block other
# than those named in ends (a pin of a block lies on its own outline)
# (Liang-Barsky clipping against each block's outline)
proc round_crosses {px py qx qy ends} {
  set dx [expr {double($qx - $px)}]
  set dy [expr {double($qy - $py)}]
  foreach entry $::round_blocks {
    lassign $entry name x1 y1 x2 y2
    if {$name in $ends} {
      continue
    }
    set t0 0.0
    set t1 1.0
    set inside 1
    foreach p [list [expr {-$dx}] $dx [expr {-$dy}] $dy] \
        q [list [expr {$px - $x1}] [expr {$x2 - $px}] [expr {$py - $y1}] [expr {$y2 - $py}]] {
      if {$p == 0} {
        if {$q <= 0} {
          set inside 0
          break
        }
      } elseif {$p < 0} {
        set t0 [expr {max($t0, $q / $p)}]
      } else {
        set t1 [expr {min($t1, $q / $p)}]
      }
    }
    if {$inside && $t0 < $t1} {
      return 1
    }
  }
  return 0
}

proc round_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The placement estimate and the extracted parasitics are read again first.
# On the layout of signoff-run-7, where the macro clock step added no pad
# and so read nothing again after the port register step, the first
# insert_buffer here stopped with EST-0104 (inconsistent parasitics state);
# read again, every repeater went in.
estimate_parasitics -placement
read_extraction

set round_block_repeaters 0
set round_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [round_centre $driver] driver_x driver_y
  set worst ""
  foreach load $loads {
    lassign [round_centre $load] x y
    set ends [list [[$driver getInst] getName] [[$load getInst] getName]]
    if {![round_crosses $driver_x $driver_y $x $y $ends]} {
      continue
    }
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $round_limit && ($worst eq "" || $slew > [lindex $worst 0])} {
      set worst [list $slew $x $y [get_full_name $pin]]
    }
  }
  if {$worst ne ""} {
    lappend round_nets [list $net $driver_x $driver_y {*}$worst]
  }
}

foreach entry $round_nets {
  lassign $entry net driver_x driver_y slew load_x load_y load_name
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  set over [round_inside $x $y]
  if {$over ne ""} {
    # Out to the nearest edge of the block under the middle
    lassign $over name x1 y1 x2 y2
    set choices [list \
      [list [expr {$x - $x1}] [expr {$x1 - $round_clearance}] $y] \
      [list [expr {$x2 - $x}] [expr {$x2 + $round_clearance}] $y] \
      [list [expr {$y - $y1}] $x [expr {$y1 - $round_clearance}]] \
      [list [expr {$y2 - $y}] $x [expr {$y2 + $round_clearance}]]]
    lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $round_cell -load_pins $pins \
    -location [list [expr {$x / double($round_unit)}] [expr {$y / double($round_unit)}]] \
    -buffer_name eco_round_repeater_ -net_name eco_round_net_
  incr round_block_repeaters
  puts [format "Round a block: %s, %.1f ps at %s, repeater at %.1f %.1f um" [$net getName] $slew \
    $load_name [expr {$x / double($round_unit)}] [expr {$y / double($round_unit)}]]
}
puts "Round a block: $round_block_repeaters nets over [format %.1f $round_limit] ps across a block buffered"
