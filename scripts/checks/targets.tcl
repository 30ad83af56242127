# Specification targets that sign-off does not measure, read from one level's database

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failed 0
proc result {verdict name detail} {
  puts [format "%-4s  %-28s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
}

proc finish {} {
  puts "targets $::level: [expr {$::failed ? "FAIL" : "PASS"}] ($::failed failed)"
  exit [expr {$::failed ? 1 : 0}]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Limits
# The specification's targets, with the floorplan's 3 points either side of
# the utilization target. A limits file may tighten them, one name and value
# a line, and is refused where it would loosen one.
set limit [dict create slvt_max_pct 25.0 utilization_pct 53.0 utilization_tolerance_pct 3.0 \
  channel_max_um 12.0 chains_max 48 chain_spread_max_pct 5.0]
set tighter_when [dict create slvt_max_pct lower utilization_pct any utilization_tolerance_pct lower \
  channel_max_um lower chains_max lower chain_spread_max_pct lower]

set level [setting TARGETS_LEVEL]
set database [setting TARGETS_DB]
if {$level ni {slice top}} {
  result FAIL level "TARGETS_LEVEL must be slice or top, not '$level'"
  finish
}
set all_targets [dict get {slice {slvt utilization scan clock} top {slvt channels notch pins scan clock}} $level]
set targets [setting TARGETS_LIST $all_targets]
puts "Targets of $level from $database: [join $targets {, }]"

set limits_file [setting TARGETS_LIMITS]
if {$limits_file ne ""} {
  if {![file readable $limits_file]} {
    result FAIL limits "$limits_file is missing"
    finish
  }
  set handle [open $limits_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name value
    if {![dict exists $limit $name] || ![string is double -strict $value] || [llength $line] != 2} {
      result FAIL limits "cannot read '$line' in $limits_file"
      continue
    }
    set old [dict get $limit $name]
    if {[dict get $tighter_when $name] eq "lower" && $value > $old} {
      result FAIL limits "$name $value in $limits_file would loosen the specification's $old"
      continue
    }
    dict set limit $name $value
    puts "NOTE  $name set to $value by $limits_file"
  }
  close $handle
}

if {![file readable $database]} {
  result FAIL database "$database is missing"
  finish
}
foreach target $targets {
  if {$target ni $all_targets} {
    result FAIL $target "no such target for the $level"
  }
}

# Libraries come first, so that the timer sees every cell.
source [file join [file dirname [info script]] libraries.tcl]
if {[catch {kit_libraries [setting FLOW_HOME]/platforms/asap7 SS} libraries]} {
  result FAIL libraries $libraries
  finish
}
if {$level eq "top"} {
  lappend libraries [setting TARGETS_SLICE_LIB]
}
foreach lib $libraries {
  if {![file readable $lib]} {
    result FAIL libraries "$lib is missing"
    finish
  }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cells with a function: every standard cell with an output. Fill, decap,
# taps and antenna diodes have none, and macros and slices are blocks.
proc logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc vt_count {block} {
  set count [dict create L 0 R 0 SL 0 other 0]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $logic $master]} {
      dict set logic $master [logic_cell $master]
    }
    if {![dict get $logic $master]} {
      continue
    }
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr count $flavor
    } else {
      dict incr count other
    }
  }
  return $count
}

proc vt_detail {count} {
  set total [tcl::mathop::+ {*}[dict values $count]]
  return "[dict get $count SL] of $total cells ([dict get $count L] LVT, [dict get $count R] RVT,\
    [dict get $count other] other)"
}

# Second database for the top: the slice, whose counts and chains repeat per instance
set slice_block ""
set slice_instances {}
if {$level eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xchg_slice"} {
      lappend slice_instances $inst
    }
  }
  set slice_db_file [setting TARGETS_SLICE_DB]
  if {[llength [lsearch -all -inline -regexp $targets {^(slvt|scan)$}]]} {
    if {![file readable $slice_db_file]} {
      result FAIL "slice database" "'$slice_db_file' is missing; the top's SLVT share and chains need it"
    } else {
      set slice_db [odb::dbDatabase_create]
      odb::read_db $slice_db $slice_db_file
      set slice_block [[$slice_db getChip] getBlock]
    }
  }
}

# SLVT share
if {"slvt" in $targets} {
  set count [vt_count $block]
  set total [tcl::mathop::+ {*}[dict values $count]]
  set share [percent [dict get $count SL] $total]
  set verdict [expr {$total > 0 && $share <= [dict get $limit slvt_max_pct] ? "PASS" : "FAIL"}]
  result $verdict "SLVT share, $level" [format "%.1f%%, %s, limit %.0f%%" $share [vt_detail $count] \
    [dict get $limit slvt_max_pct]]
  if {$level eq "top" && $slice_block ne ""} {
    set slices [llength $slice_instances]
    set slice_count [vt_count $slice_block]
    dict for {flavor number} $slice_count {
      dict incr count $flavor [expr {$slices * $number}]
    }
    set share [percent [dict get $count SL] [tcl::mathop::+ {*}[dict values $count]]]
    set verdict [expr {$share <= [dict get $limit slvt_max_pct] && $slices > 0 ? "PASS" : "FAIL"}]
    result $verdict "SLVT share, all levels" [format "%.1f%%, %s with %d slices, limit %.0f%%" $share \
      [vt_detail $count] $slices [dict get $limit slvt_max_pct]]
  }
}

# Utilization of the slice core
# Standard cells (fill and decap aside, taps counted) and macros over the
# core area, as the floorplan was sized.
if {"utilization" in $targets} {
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [percent [expr {$cells + $macros}] $core]
  set target [dict get $limit utilization_pct]
  set tolerance [dict get $limit utilization_tolerance_pct]
  set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
  result $verdict "utilization" [format "%.1f%% (%.0f um2 cells + %.0f um2 macros over %.0f um2 core),\
    target %.0f%% +/- %.0f" $utilization $cells $macros $core $target $tolerance]
}

# Outline of the L
# The bounding box is 2Q by 2Q and the notch is its northeast quadrant.
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set q [expr {($die_x1 - $die_x0) / 2.0}]
set notch [list [expr {$die_x0 + $q}] [expr {$die_y0 + $q}] $die_x1 $die_y1]

# Slices and the top region
# The top region is the band between the south row and y = Q.
set outlines {}
foreach inst $slice_instances {
  dict set outlines [$inst getName] [box_um [$inst getBBox]]
}
set row_top $die_y0
dict for {name box} $outlines {
  if {[lindex $box 3] <= $die_y0 + $q + 1e-6} {
    set row_top [expr {max($row_top, [lindex $box 3])}]
  }
}
set band [list $die_x0 $row_top $die_x1 [expr {$die_y0 + $q}]]

# Channels
# Each slice side looks across to the nearest slice or edge of the L. A side
# whose gap holds part of the top region faces the top and is no channel.
if {"channels" in $targets} {
  if {[dict size $outlines] != 4} {
    result FAIL channels "[dict size $outlines] slice instances in the top, expected 4"
  } else {
    set widest 0.0
    set measured {}
    dict for {name box} $outlines {
      lassign $box x0 y0 x1 y1
      foreach side {west east south north} {
        # Edge of the L in this direction, then any slice in between
        switch $side {
          west {
            set reach $die_x0
          }
          south {
            set reach $die_y0
          }
          east {
            set reach [expr {$y1 > [lindex $notch 1] + 1e-6 ? [lindex $notch 0] : $die_x1}]
          }
          north {
            set reach [expr {$x1 > [lindex $notch 0] + 1e-6 ? [lindex $notch 1] : $die_y1}]
          }
        }
        set across edge
        dict for {other other_box} $outlines {
          if {$other eq $name} {
            continue
          }
          lassign $other_box ox0 oy0 ox1 oy1
          set facing_x [expr {$ox0 < $x1 && $x0 < $ox1}]
          set facing_y [expr {$oy0 < $y1 && $y0 < $oy1}]
          if {$side eq "west" && $facing_y && $ox1 <= $x0 && $ox1 > $reach} {
            set reach $ox1
            set across $other
          } elseif {$side eq "east" && $facing_y && $ox0 >= $x1 && $ox0 < $reach} {
            set reach $ox0
            set across $other
          } elseif {$side eq "south" && $facing_x && $oy1 <= $y0 && $oy1 > $reach} {
            set reach $oy1
            set across $other
          } elseif {$side eq "north" && $facing_x && $oy0 >= $y1 && $oy0 < $reach} {
            set reach $oy0
            set across $other
          }
        }
        set gap [dict get [dict create west [expr {$x0 - $reach}] east [expr {$reach - $x1}] \
          south [expr {$y0 - $reach}] north [expr {$reach - $y1}]] $side]
        set strip [dict get [dict create west [list $reach $y0 $x0 $y1] east [list $x1 $y0 $reach $y1] \
          south [list $x0 $reach $x1 $y0] north [list $x0 $y1 $x1 $reach]] $side]
        if {$gap > 1e-6 && [overlap $strip $band]} {
          continue
        }
        if {$gap < -1e-6} {
          result FAIL channels "$name crosses the [expr {$across eq "edge" ? "edge of the L" : $across}] on its $side side"
          continue
        }
        lappend measured [format "%s %s %.2f" $name $side $gap]
        set widest [expr {max($widest, $gap)}]
        if {$gap > [dict get $limit channel_max_um] + 1e-6} {
          result FAIL "channel $name $side" [format "%.2f um to the %s, limit %.0f um" $gap \
            [expr {$across eq "edge" ? "edge of the L" : $across}] [dict get $limit channel_max_um]]
        }
      }
    }
    set verdict [expr {$widest <= [dict get $limit channel_max_um] + 1e-6 ? "PASS" : "FAIL"}]
    result $verdict channels [format "widest %.2f um of %d channels, limit %.0f um (%s)" $widest \
      [llength $measured] [dict get $limit channel_max_um] [join $measured {, }]]
  }
}

# Notch
# Cells, rows, pins and wiring, the grid included, stay out of the DMA's
# quadrant. The router's obstructions there are the notch itself.
if {"notch" in $targets} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $notch]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $notch]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[overlap [box_um $shape] $notch]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  set wired 0
  set decoder [odb::dbWireDecoder]
  set notch_x [expr {round([lindex $notch 0] * $dbu)}]
  set notch_y [expr {round([lindex $notch 1] * $dbu)}]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[overlap [box_um $shape] $notch]} {
          lappend intruders "grid [$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
    # A wire cannot cross the notch without a point in it, because the
    # notch lies in the corner of the bounding box.
    if {[$net getWire] ne "NULL"} {
      incr wired
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
          continue
        }
        lassign [$decoder getPoint] x y
        if {$x > $notch_x && $y > $notch_y} {
          lappend intruders "wire of [$net getName]"
          break
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  set verdict [expr {[llength $intruders] ? "FAIL" : "PASS"}]
  result $verdict notch [format "%d objects in x > %.2f, y > %.2f um (%d routed nets looked at)%s" \
    [llength $intruders] [lindex $notch 0] [lindex $notch 1] $wired \
    [expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]]
}

# Top pins
# Ingress on the west edge of the top region, egress on the notch's
# north-facing edge (y = Q), and every test, clock and reset port on the
# south edge within the channel between S2 and S3.
if {"pins" in $targets} {
  set south_row {}
  dict for {name box} $outlines {
    if {[lindex $box 3] <= $die_y0 + $q + 1e-6} {
      lappend south_row $box
    }
  }
  if {[llength $south_row] != 2} {
    result FAIL pins "[llength $south_row] slices in the south row, expected 2"
  } else {
    set south_row [lsort -real -index 0 $south_row]
    set gap_x0 [lindex $south_row 0 2]
    set gap_x1 [lindex $south_row 1 0]
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set name [$bterm getName]
      set bpins [$bterm getBPins]
      if {![llength $bpins]} {
        lappend misplaced "$name has no pin"
        continue
      }
      foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
          lassign [box_um $shape] x0 y0 x1 y1
          if {[string match s_axis_* $name]} {
            set side "west edge of the top region"
            set good [expr {abs($x0 - $die_x0) < 1e-3 && $y0 >= [lindex $band 1] && $y1 <= [lindex $band 3]}]
          } elseif {[string match m_axis_* $name]} {
            set side "notch edge"
            set good [expr {abs($y1 - [lindex $notch 1]) < 1e-3 && $x0 >= [lindex $notch 0]}]
          } else {
            set side "south channel"
            set good [expr {abs($y0 - $die_y0) < 1e-3 && $x0 >= $gap_x0 && $x1 <= $gap_x1}]
          }
          if {!$good} {
            lappend misplaced [format "%s off the %s at (%.2f, %.2f)" $name $side $x0 $y0]
          }
        }
      }
    }
    set verdict [expr {[llength $misplaced] ? "FAIL" : "PASS"}]
    result $verdict pins [format "%d ports, %d misplaced%s" $count [llength $misplaced] \
      [expr {[llength $misplaced] ? ", first: [lindex $misplaced 0]" : ""}]]
  }
}

# Scan chains
# A chain is traced from its scan_in port through buffers, lockup latches and
# scan flip-flops to its scan_out port. At the top a chain may pass through a
# slice, which adds that slice chain's length.
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list block $inst $index]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$pin eq "D" && [string match DLL* [$master getName]]} {
        lappend found [list lockup $inst]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Returns {length lockups through} or {"" problem}.
proc trace_chain {block index slice_lengths} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list "" "scan_in\[$index\] is not connected"]
  }
  set length 0
  set lockups 0
  set through {}
  set terminals [scan_successors [$port getNet]]
  while {1} {
    if {[llength $terminals] != 1} {
      return [list "" "chain $index branches or breaks after $length flip-flops ([llength $terminals] successors)"]
    }
    lassign [lindex $terminals 0] kind item index_in
    switch $kind {
      flop {
        incr length
        set terminals [scan_successors [output_net $item]]
      }
      lockup {
        incr lockups
        set terminals [scan_successors [[$item findITerm Q] getNet]]
      }
      block {
        if {![dict exists $slice_lengths $index_in]} {
          return [list "" "chain $index enters [$item getName]/scan_in\[$index_in\], whose length is not known"]
        }
        incr length [dict get $slice_lengths $index_in]
        lappend through "[$item getName]:$index_in"
        set iterm [$item findITerm "scan_out\[$index_in\]"]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          return [list "" "chain $index stops at [$item getName]/scan_out\[$index_in\]"]
        }
        set terminals [scan_successors [$iterm getNet]]
      }
      port {
        if {$item ne "scan_out\[$index\]"} {
          return [list "" "chain $index ends on $item"]
        }
        if {$lockups == 0} {
          return [list "" "chain $index reaches $item without a lockup latch"]
        }
        return [list $length $lockups $through]
      }
    }
  }
}

proc trace_chains {block slice_lengths} {
  set chains {}
  set problems {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set traced [trace_chain $block $index $slice_lengths]
    if {[lindex $traced 0] eq ""} {
      lappend problems [lindex $traced 1]
    } else {
      dict set chains $index $traced
    }
  }
  return [list $index $chains $problems]
}

if {"scan" in $targets} {
  set slice_lengths {}
  if {$level eq "top" && $slice_block ne ""} {
    lassign [trace_chains $slice_block {}] slice_ports slice_chains slice_problems
    if {[llength $slice_problems]} {
      result FAIL "scan chains, slice" "[llength $slice_problems] of $slice_ports chains do not trace, first: [lindex $slice_problems 0]"
    }
    dict for {index traced} $slice_chains {
      dict set slice_lengths $index [lindex $traced 0]
    }
  }
  lassign [trace_chains $block $slice_lengths] ports chains problems
  set lengths {}
  dict for {index traced} $chains {
    lappend lengths [lindex $traced 0]
  }
  foreach problem [lrange $problems 0 4] {
    result FAIL "scan chain" $problem
  }
  set verdict [expr {$ports > 0 && $ports <= [dict get $limit chains_max] && ![llength $problems] ? "PASS" : "FAIL"}]
  set note [expr {$level eq "slice" ? ", each repeats in every slice" : ""}]
  result $verdict "scan chain count" "$ports chains ([dict size $chains] traced)$note, limit [dict get $limit chains_max] in all"

  # Flip-flops of this level on its chains: a slice's own count in the slice
  set own 0
  dict for {index traced} $chains {
    set from_slices 0
    foreach entry [lindex $traced 2] {
      incr from_slices [dict get $slice_lengths [lindex [split $entry :] 1]]
    }
    incr own [expr {[lindex $traced 0] - $from_slices}]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
      incr scan_flops
    }
  }
  set verdict [expr {$own == $scan_flops && ![llength $problems] ? "PASS" : "FAIL"}]
  result $verdict "scan flip-flops on chains" "$own of $scan_flops scan flip-flops of the $level"

  if {[llength $lengths]} {
    puts "NOTE  chain lengths [join [lmap {index traced} $chains {format %d:%d $index [lindex $traced 0]}] { }]"
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [percent [expr {$longest - $shortest}] $shortest]
    set verdict [expr {$spread <= [dict get $limit chain_spread_max_pct] && ![llength $problems] ? "PASS" : "FAIL"}]
    result $verdict "scan chain lengths" [format "%d to %d flip-flops, longest %.2f%% above the shortest, limit %.0f%%" \
      $shortest $longest $spread [dict get $limit chain_spread_max_pct]]
  } else {
    result FAIL "scan chain lengths" "no chain traced"
  }
}

# Clock tree
# Insertion delay is the late arrival of the active edge at each register's
# clock pin at the slow corner, with propagated clocks, in the flow's mode.
# In func mode the clock controller's gate has its test input held at 1, and
# OpenSTA passes no edge through a gate held so, which leaves the core's
# registers without a clock. The
# specification sets no skew limit and sign-off judges the registers on port
# paths, so these lines are figures against the plan: macro clock pins about
# 50 ps ahead of the mean flip-flop.
if {"clock" in $targets} {
  set tree_cells 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr tree_cells
    }
  }
  if {!$tree_cells} {
    result FAIL "clock tree" "no clock tree in $database; clock figures need a database after clock tree synthesis"
    finish
  }
  unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  source [setting XCHG_ROOT]/constraints/xchg_$level.sdc
  set spef [setting TARGETS_SPEF]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      result FAIL "clock tree" "$spef is missing"
      finish
    }
    read_spef $spef
    set parasitics "parasitics from [file tail $spef]"
  } else {
    source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement-estimated parasitics"
  }
  set period [get_property [get_clocks clk] period]
  set flops {}
  set unclocked {}
  foreach {edge pins} [list rise [all_registers -rise_clock clk -edge_triggered -clock_pins] \
      fall [all_registers -fall_clock clk -edge_triggered -clock_pins]] {
    foreach pin $pins {
      if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] || \
          [get_property [get_cells -of_objects $pin] ref_name] eq "xchg_slice"} {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      if {$edge eq "fall"} {
        set arrival [expr {$arrival - $period / 2.0}]
      }
      lappend flops $arrival
    }
  }
  if {![llength $flops]} {
    result FAIL "clock tree" "no flip-flop is clocked by clk"
    finish
  }
  if {[llength $unclocked]} {
    result FAIL "clock tree" "[llength $unclocked] flip-flops have no arrival of clk, among them [lrange $unclocked 0 2]"
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set shortest [tcl::mathfunc::min {*}$flops]
  set longest [tcl::mathfunc::max {*}$flops]
  result INFO "clock insertion, flip-flops" [format "%d flip-flops: min %.1f, mean %.1f, max %.1f ps (%s)" \
    [llength $flops] $shortest $mean $longest $parasitics]
  result INFO "clock skew, flip-flops" [format "%.1f ps between the earliest and the latest flip-flop;\
    the specification sets no limit" [expr {$longest - $shortest}]]

  set clock_pins [dict create macros {} slices {}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set kind [expr {[[$inst getMaster] getName] eq "xchg_slice" ? "slices" : "macros"}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp {^[rw]?clk$} $name]} {
        dict lappend clock_pins $kind "[$inst getName]/$name"
      }
    }
  }
  dict for {kind pins} $clock_pins {
    if {![llength $pins]} {
      continue
    }
    set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set kind_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set plan [expr {$kind eq "macros" ? " (plan: about 50 ps)" : ""}]
    result INFO "clock insertion, $kind" [format "%d clock pins: min %.1f, mean %.1f, max %.1f ps,\
      mean %.1f ps ahead of the flip-flops%s" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      $kind_mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $kind_mean}] $plan]
  }
}

finish
