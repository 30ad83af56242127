# ECO detailed route of the changed nets, every other wire held

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
set start [clock seconds]

# Global route cells of the database, which the guides follow
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  utl::error FLW 975 "the database has no regular global route grid"
}
set folder $::env(OBJECTS_DIR)/eco_route
file delete -force $folder
file mkdir $folder
set ::env(XCHG_ECO_DIR) $folder
set ::env(XCHG_ECO_GCELLS) [concat [$grid getGridPatternX 0] [$grid getGridPatternY 0]]

# Scratch route
# A plain detailed_route on this database runs as long as the first route
# and moves wires that the change never touched. The nets to route are
# routed instead in a scratch session, in which every other wire is fixed
# special wiring, and only their new wires come back. The scratch session
# holds every shape within 500 nm of the gcells around the nets' guides,
# well over the widest spacing rule (72 nm).
set ::env(XCHG_ECO_REACH) [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set scratch_script [file join [file dirname [file normalize [info script]]] eco_route_scratch.tcl]

# Nets that the change left without wires
set pending {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  dict set pending [$net getName] 1
}
puts "ECO route: [dict size $pending] nets to route"

# Rounds and groups
# A held wire can leave a changed pin no clean way out. Each round after the
# first routes again the nets of the last round's markers, the held ones
# among them included, with everything else held. Within a round, the
# router's memory follows the number of its tiles (seven gcells square) that
# the nets reach, up to 30 MB a tile on the slice, so nets are routed in
# groups of neighbours that reach at most ECO_ROUTE_TILES tiles, one scratch
# session each. Later groups hold the wires of earlier ones.
set rounds 3
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} {
  set rounds $::env(ECO_ROUTE_ROUNDS)
}
set tile_budget 200
if {[info exists ::env(ECO_ROUTE_TILES)]} {
  set tile_budget $::env(ECO_ROUTE_TILES)
}
lassign [$grid getGridPatternX 0] x_origin - x_step
lassign [$grid getGridPatternY 0] y_origin - y_step
set tile_size 7

proc net_tiles {net} {
  global x_origin x_step y_origin y_step tile_size
  set tiles {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set i1 [expr {(([$box xMin] - $x_origin) / $x_step - 1) / $tile_size}]
    set i2 [expr {(([$box xMax] - 1 - $x_origin) / $x_step + 1) / $tile_size}]
    set j1 [expr {(([$box yMin] - $y_origin) / $y_step - 1) / $tile_size}]
    set j2 [expr {(([$box yMax] - 1 - $y_origin) / $y_step + 1) / $tile_size}]
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        dict set tiles $i,$j 1
      }
    }
  }
  return $tiles
}

# Wires and tiles
proc wire_boxes {net} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc tile_index {value axis} {
  global x_origin x_step y_origin y_step tile_size
  if {$axis eq "x"} {
    return [expr {($value - $x_origin) / ($x_step * $tile_size)}]
  }
  return [expr {($value - $y_origin) / ($y_step * $tile_size)}]
}

# Each check costs about as much as a box of eleven tiles, so a patch grows
# by a neighbouring run of tiles wherever that adds fewer tiles than this.
proc tile_boxes {tiles} {
  global x_origin x_step y_origin y_step tile_size
  set rows {}
  foreach key [dict keys $tiles] {
    lassign [split $key ,] i j
    dict lappend rows $j $i
  }
  set runs {}
  foreach j [lsort -integer [dict keys $rows]] {
    set start ""
    foreach i [lsort -integer [dict get $rows $j]] {
      if {$start ne "" && $i == $last + 1} {
        set last $i
        continue
      }
      if {$start ne ""} {
        lappend runs [list $start $j $last $j]
      }
      set start $i
      set last $i
    }
    lappend runs [list $start $j $last $j]
  }
  set patches {}
  foreach run $runs {
    lassign $run i1 j1 i2 j2
    set best -1
    set best_waste 11
    set index 0
    foreach patch $patches {
      lassign $patch p1 q1 p2 q2 count
      if {$q2 >= $j1 - 1} {
        set area [expr {(max($p2, $i2) - min($p1, $i1) + 1) * (max($q2, $j2) - min($q1, $j1) + 1)}]
        set waste [expr {$area - $count - ($i2 - $i1 + 1)}]
        if {$waste < $best_waste} {
          set best $index
          set best_waste $waste
        }
      }
      incr index
    }
    if {$best < 0} {
      lappend patches [list $i1 $j1 $i2 $j2 [expr {$i2 - $i1 + 1}]]
      continue
    }
    lassign [lindex $patches $best] p1 q1 p2 q2 count
    lset patches $best [list [expr {min($p1, $i1)}] [expr {min($q1, $j1)}] [expr {max($p2, $i2)}] \
      [expr {max($q2, $j2)}] [expr {$count + $i2 - $i1 + 1}]]
  }
  set boxes {}
  set margin 300
  foreach patch $patches {
    lassign $patch i1 j1 i2 j2
    lappend boxes [list [expr {$x_origin + $i1 * $tile_size * $x_step - $margin}] \
      [expr {$y_origin + $j1 * $tile_size * $y_step - $margin}] \
      [expr {$x_origin + ($i2 + 1) * $tile_size * $x_step + $margin}] \
      [expr {$y_origin + ($j2 + 1) * $tile_size * $y_step + $margin}]]
  }
  return $boxes
}


set changed {}
set guide_boxes {}
set encoder [odb::dbWireEncoder]
set copied 0
set markers 0
for {set round 1} {$round <= $rounds && [dict size $pending] > 0} {incr round} {
  set order {}
  dict for {name unused} $pending {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 974 "$name has no wires and no global route"
    }
    set box [$net getTermBBox]
    lappend order [list $name [expr {[$box xMin] + [$box xMax]}]]
  }
  set groups {}
  set group {}
  set tiles {}
  foreach item [lsort -integer -index 1 $order] {
    set name [lindex $item 0]
    set reach [net_tiles [$block findNet $name]]
    set merged [dict merge $tiles $reach]
    if {[llength $group] > 0 && [dict size $merged] > $tile_budget} {
      lappend groups [list $group [dict size $tiles]]
      set group {}
      set merged $reach
    }
    lappend group $name
    set tiles $merged
  }
  lappend groups [list $group [dict size $tiles]]

  set markers 0
  set drc_report $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt
  set report [open $drc_report w]
  set group_index 0
  foreach item $groups {
    lassign $item group tile_count
    incr group_index
    set members {}
    set names [open $folder/changed.txt w]
    set guides [open $folder/changed.guide w]
    foreach name $group {
      dict set members $name 1
      dict set members [string map {\\ {}} $name] 1
      dict set changed $name 1
      puts $names $name
      puts $guides "$name\n("
      foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer"
        lappend guide_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer]
      }
      puts $guides ")"
    }
    close $names
    close $guides
    file delete -force $folder/wires.txt $folder/summary.txt $folder/drc.rpt

    write_def $folder/held.def
    set scratch_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_scratch_${round}_$group_index.log
    set group_start [clock seconds]
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
           $scratch_script >$scratch_log 2>@1} message]} {
      utl::error FLW 976 "the scratch route failed (see $scratch_log): $message"
    }
    set file [open $folder/summary.txt]
    set summary [read $file]
    close $file
    if {![regexp {markers (\d+)} $summary -> group_markers]} {
      utl::error FLW 981 "the scratch route gave no marker count"
    }
    incr markers $group_markers
    puts "ECO route: round $round, group $group_index of [llength $groups], [llength $group] nets over $tile_count tiles,\
      [join [split [string trim $summary] "\n"] {, }], [expr {[clock seconds] - $group_start}] s"
    set file [open $folder/drc.rpt]
    puts -nonewline $report [read $file]
    close $file

    # New wires
    # Points keep the scratch decoder's numbers, so a junction finds its
    # point again under the number that the encoder gives it here.
    set file [open $folder/wires.txt]
    while {[gets $file line] >= 0} {
      lassign $line name steps
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $members $name] || [$net getWire] ne "NULL"} {
        utl::error FLW 977 "the scratch route returned wires for $name, which it was not asked to route"
      }
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      set points {}
      foreach step $steps {
        set values [lassign $step kind]
        switch $kind {
          path {
            lassign $values layer type rule
            set layer [$tech findLayer $layer]
            if {$rule eq ""} {
              $encoder newPath $layer $type
            } else {
              lassign $rule rule_name rule_layer
              $encoder newPath $layer $type \
                [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $rule_layer]]
            }
          }
          junction {
            lassign $values junction type rule
            if {$rule eq ""} {
              $encoder newPath [dict get $points $junction] $type
            } else {
              lassign $rule rule_name rule_layer
              $encoder newPath [dict get $points $junction] $type \
                [[$block findNonDefaultRule $rule_name] getLayerRule [$tech findLayer $rule_layer]]
            }
          }
          short - virtual {
            lassign $values junction layer type rule
            if {$rule ne ""} {
              utl::error FLW 978 "$name has a $kind path with a rule, which is not handled"
            }
            set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
            $encoder $command [dict get $points $junction] [$tech findLayer $layer] $type
          }
          point {
            lassign $values x y junction
            dict set points $junction [$encoder addPoint $x $y]
          }
          point_ext {
            lassign $values x y extension junction
            dict set points $junction [$encoder addPoint $x $y $extension]
          }
          tech_via {
            lassign $values via junction
            dict set points $junction [$encoder addTechVia [$tech findVia $via]]
          }
          via {
            lassign $values via junction
            set block_via [$block findVia $via]
            if {$block_via eq "NULL"} {
              utl::error FLW 979 "$name uses via $via, which the scratch route made and the database lacks"
            }
            dict set points $junction [$encoder addVia $block_via]
          }
          rect {
            $encoder addRect {*}$values
          }
          iterm {
            lassign $values inst_name mterm_name
            $encoder addITerm [[$block findInst $inst_name] findITerm $mterm_name]
          }
          bterm {
            $encoder addBTerm [$block findBTerm [lindex $values 0]]
          }
          default {
            utl::error FLW 982 "wire step $kind of $name is not handled"
          }
        }
      }
      $encoder end
      incr copied
    }
    close $file
  }

  # Check in the database
  # The scratch router does not judge corner spacing against held wires, so
  # the new wires are checked again here, where every wire is an ordinary
  # one, in one box for each patch of tiles that they cross. A marker with
  # a net of this round among its sources counts as one of the round's.
  set check_start [clock seconds]
  set crossed {}
  dict for {name unused} $pending {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box x1 y1 x2 y2
      for {set i [tile_index $x1 x]} {$i <= [tile_index $x2 x]} {incr i} {
        for {set j [tile_index $y1 y]} {$j <= [tile_index $y2 y]} {incr j} {
          dict set crossed $i,$j 1
        }
      }
    }
  }
  set boxes [tile_boxes $crossed]
  set check_markers 0
  foreach box $boxes {
    set check_report $folder/check.rpt
    drt::check_drc -box $box -output_file $check_report
    set file [open $check_report]
    set text [read $file]
    close $file
    foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
      if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
        continue
      }
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $pending [string map {\\ {}} $name]]} {
          incr check_markers
          puts -nonewline $report "violation type:$marker"
          break
        }
      }
    }
  }
  incr markers $check_markers
  puts "ECO route: round $round checked in [llength $boxes] boxes over [dict size $crossed] tiles,\
    $check_markers markers on its nets, [expr {[clock seconds] - $check_start}] s"
  close $report
  if {$markers == 0} {
    break
  }

  # Nets of the markers
  set released {}
  set held_nets 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {![dict exists $released [$net getName]] && ![dict exists $pending [$net getName]]} {
        incr held_nets
      }
      dict set released [$net getName] 1
    }
  }
  close $file
  if {$held_nets == 0} {
    puts "ECO route: the markers touch no held net that could be routed again"
    break
  }
  if {$round == $rounds} {
    break
  }
  dict for {name unused} $released {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route: [dict size $released] nets of the markers, $held_nets of them held until now, to route again"
  set pending $released
}
puts "ECO route: wires of $copied nets copied"

# Routed and clean
# A net that stays open or a marker that stays fails the step, so that the
# flow never takes a half-routed change on to fill and GDS.
set failures {}
if {$markers > 0} {
  lappend failures "$markers routing markers (see $drc_report)"
}
if {![design_is_routed -verbose]} {
  lappend failures "nets without wires"
}

# Every pin of a changed net must lie in one piece with the others, through
# wires and vias that overlap on a layer.
proc find_root {name} {
  upvar parent parent
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}

proc net_pieces {net} {
  set boxes {}
  set parent {}
  foreach iterm [$net getITerms] {
    set owner "pin:[$iterm getId]"
    dict set parent $owner $owner
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner]
    }
  }
  foreach bterm [$net getBTerms] {
    set owner "port:[$bterm getId]"
    dict set parent $owner $owner
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
      }
    }
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set owner "wire:[incr count]"
      dict set parent $owner $owner
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        lappend boxes [list [$layer getName] {*}$box $owner]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach via_box [$via getBoxes] {
        lappend boxes [list [[$via_box getTechLayer] getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $owner]
      }
    }
  }

  # Sweep each layer from left to right
  set boxes [lsort -index 1 -integer $boxes]
  set by_layer {}
  foreach box $boxes {
    dict lappend by_layer [lindex $box 0] $box
  }
  dict for {layer list} $by_layer {
    set length [llength $list]
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $list $i] - ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $length} {incr j} {
        lassign [lindex $list $j] - bx1 by1 bx2 by2 b
        if {$bx1 > $ax2} {
          break
        }
        if {$by1 <= $ay2 && $ay1 <= $by2} {
          set root_a [find_root $a]
          set root_b [find_root $b]
          if {$root_a ne $root_b} {
            dict set parent $root_a $root_b
          }
        }
      }
    }
  }
  set roots {}
  dict for {owner unused} $parent {
    if {![string match wire:* $owner]} {
      dict set roots [find_root $owner] 1
    }
  }
  return [dict size $roots]
}

set open_nets {}
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set pieces [net_pieces $net]
    if {$pieces != 1} {
      lappend open_nets "$name ($pieces pieces)"
    }
  }
}
if {[llength $open_nets] > 0} {
  puts "ECO route: open nets: [join [lrange $open_nets 0 19] {, }]"
  lappend failures "[llength $open_nets] changed nets open"
}
if {[llength $failures] > 0} {
  utl::error FLW 980 "ECO route failed: [join $failures {; }]"
}
puts "ECO route: [dict size $changed] nets routed, no marker, no open, [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
