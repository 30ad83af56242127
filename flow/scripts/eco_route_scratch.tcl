# Scratch session of the held ECO route, started by eco_route_held.tcl

set folder $::env(XCHG_ECO_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The router crashes on a routed database read here, so the block comes in
# as DEF.
read_def $folder/held.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]

# Global route cells of the database, which the guides follow
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
lassign $::env(XCHG_ECO_GCELLS) x_origin x_count x_step y_origin y_count y_step
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $y_origin $y_count $y_step

set changed {}
set file [open $folder/changed.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Neighbourhood of the changed nets
# The router's time and memory follow the fixed shapes that it meets, not
# the nets that it routes, so only shapes near the change are kept: on the
# routing layers near the gcells of a changed net's guides and cells and the
# gcells around them (on any layer, since the router changes layers there),
# and below the routing layers near a cell that the change connects. The
# database session sets the reach and checks that no new wire went further.
set reach $::env(XCHG_ECO_REACH)

proc mark {area margin x1 y1 x2 y2} {
  global x_origin x_step y_origin y_step
  upvar #0 $area cells
  for {set i [expr {($x1 - $x_origin) / $x_step - $margin}]} {$i <= ($x2 - 1 - $x_origin) / $x_step + $margin} {incr i} {
    for {set j [expr {($y1 - $y_origin) / $y_step - $margin}]} {$j <= ($y2 - 1 - $y_origin) / $y_step + $margin} {incr j} {
      set cells($i,$j) 1
    }
  }
}

proc is_near {area x1 y1 x2 y2} {
  global x_origin x_step y_origin y_step reach
  upvar #0 $area cells
  for {set i [expr {($x1 - $reach - $x_origin) / $x_step}]} {$i <= ($x2 + $reach - $x_origin) / $x_step} {incr i} {
    for {set j [expr {($y1 - $reach - $y_origin) / $y_step}]} {$j <= ($y2 + $reach - $y_origin) / $y_step} {incr j} {
      if {[info exists cells($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

proc is_low {layer} {
  global bottom_level
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  return [expr {$layer eq "NULL" || [$layer getRoutingLevel] < $bottom_level}]
}

proc keeps {layer x1 y1 x2 y2} {
  return [is_near [expr {[is_low $layer] ? "cell_area" : "route_area"}] $x1 $y1 $x2 $y2]
}

proc keeps_via {via x1 y1 x2 y2} {
  return [expr {[keeps [$via getBottomLayer] $x1 $y1 $x2 $y2] || [keeps [$via getTopLayer] $x1 $y1 $x2 $y2]}]
}

array set cell_area {}
array set route_area {}
set file [open $folder/changed.guide]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 5} {
    mark route_area 1 {*}[lrange $line 0 3]
  }
}
close $file
set kept_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
      dict set kept_cells [$inst getName] 1
      set box [$inst getBBox]
      mark cell_area 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      mark route_area 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      break
    }
  }
}

# A special box whose sides are both odd is refused without a message, so
# such a box goes in as two overlapping ones with an even width.
proc add_box {swire layer x1 y1 x2 y2} {
  if {(($x2 - $x1) % 2) && (($y2 - $y1) % 2)} {
    set boxes [list [list $x1 $y1 [expr {$x2 - 1}] $y2] [list [expr {$x2 - 2}] $y1 $x2 $y2]]
  } else {
    set boxes [list [list $x1 $y1 $x2 $y2]]
  }
  foreach box $boxes {
    if {[odb::dbSBox_create $swire $layer {*}$box NONE] eq "NULL"} {
      utl::error FLW 970 "no special box for [$layer getName] $box"
    }
  }
}

# The decoder returns a patch's offsets only through output arguments,
# which Tcl lacks, so they are read from the wire's data.
proc patch_offsets {wire index} {
  set offsets {}
  for {set k 0} {$k < 4} {incr k} {
    lappend offsets [$wire getData [expr {$index + $k}]]
  }
  return $offsets
}

# Held nets become special
# The router leaves special wiring alone and routes around it, so the held
# wires near the change are rewritten as special boxes of their own nets.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set held_wire ""
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {![keeps_via $via $x1 $y1 $x2 $y2]} {
          continue
        }
      } elseif {![keeps [$shape getTechLayer] $x1 $y1 $x2 $y2]} {
        continue
      }
      if {$held_wire eq ""} {
        set held_wire [odb::dbSWire_create $net ROUTED]
      }
      if {[$shape isVia]} {
        set box [$via getBBox]
        if {[odb::dbSBox_create $held_wire $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE] eq "NULL"} {
          utl::error FLW 970 "no special via [$via getName] at $x1 $y1"
        }
      } else {
        add_box $held_wire [$shape getTechLayer] $x1 $y1 $x2 $y2
      }
      incr held_shapes
    }
  }

  # The path iterator leaves out the router's patches, so they are read
  # from the decoder as offsets from the last point.
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op == 4} {
      lassign [$decoder getPoint] x y
    } elseif {$op == 5} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == 8} {
      lassign [patch_offsets $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
      set rect [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      set layer [$decoder getLayer]
      if {![keeps $layer {*}$rect]} {
        continue
      }
      if {$held_wire eq ""} {
        set held_wire [odb::dbSWire_create $net ROUTED]
      }
      add_box $held_wire $layer {*}$rect
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held: $held nets, $held_shapes shapes near the change"

# Cells off the changed nets become fixed shapes
# Pin access runs over every cell and is most of a route's run time. A cell
# with no pin on a changed net is replaced by its pins, as special boxes of
# their nets, and by its obstructions, so that only the changed nets' cells
# need access.
proc place_box {orient x y box} {
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch $orient {
    R0    { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX    { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
    MY    { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
    R180  { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
    default { utl::error FLW 971 "cell orientation $orient is not handled" }
  }
}

set removed 0
set pin_wires {}
foreach inst [$block getInsts] {
  if {[dict exists $kept_cells [$inst getName]]} {
    continue
  }
  set orient [$inst getOrient]
  lassign [$inst getOrigin] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          utl::error FLW 972 "via in a pin of [[$inst getMaster] getName] is not handled"
        }
        set layer [$box getTechLayer]
        set rect [place_box $orient $x $y $box]
        if {![keeps $layer {*}$rect]} {
          continue
        }
        if {$net eq "NULL"} {
          odb::dbObstruction_create $block $layer {*}$rect
          continue
        }
        if {![dict exists $pin_wires [$net getName]]} {
          dict set pin_wires [$net getName] [odb::dbSWire_create $net ROUTED]
        }
        add_box [dict get $pin_wires [$net getName]] $layer {*}$rect
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [lsearch {ROUTING CUT} [$layer getType]] < 0} {
      continue
    }
    set rect [place_box $orient $x $y $box]
    if {[keeps $layer {*}$rect]} {
      odb::dbObstruction_create $block $layer {*}$rect
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "Cells: [dict size $kept_cells] kept, $removed replaced by their pins and obstructions near the change"

# Supply wiring near the change
set supply_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set near [keeps_via $via $x1 $y1 $x2 $y2]
      } else {
        set near [keeps [$sbox getTechLayer] $x1 $y1 $x2 $y2]
      }
      if {$near} {
        incr supply_shapes
      } else {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
puts "Supply: $supply_shapes shapes near the change"

# Route
# The first two passes rip up and route every tile again at two window
# offsets, as the router's own schedule begins. After them only tiles with
# markers are worked on, with the marker cost rising every seven passes.
# Going to marker tiles straight after the first pass took over twice as
# long on the slice, and a third full pass removed few markers. Markers that
# have not fallen for two passes are mostly against held wires, which no
# pass here can move, and the router's later passes on a few markers take
# minutes each, so they are left to the next round, which frees the held
# nets around them.
read_guides $folder/changed.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $folder/drc.rpt -verbose 1 -single_step_dr
foreach offset {0 -2} {
  drt::step_dr 7 $offset 3 8 0 8 0.95 1 true
}
set last_pass $::env(DETAILED_ROUTE_END_ITERATION)
set fewest [drt::detailed_route_num_drvs]
set stalled 0
for {set pass 1} {$pass < $last_pass && [drt::detailed_route_num_drvs] > 0 && $stalled < 2} {incr pass} {
  set offset [lindex {0 -2 -4 -1 -3 -5 -6} [expr {$pass % 7}]]
  set cost [expr {8 << (($pass - 1) / 7)}]
  drt::step_dr 7 $offset 8 $cost [expr {4 * $cost}] 8 0.95 0 true
  set count [drt::detailed_route_num_drvs]
  puts "Route: pass $pass, $count markers"
  if {$count < $fewest} {
    set fewest $count
    set stalled 0
  } else {
    incr stalled
  }
}
drt::step_end
set markers [drt::detailed_route_num_drvs]
puts "Route: $markers markers after $pass passes"

# Wires of the changed nets
# Each net is written as the decoder's steps, with layers, vias and rules by
# name and junctions by the decoder's point numbers, for the database session
# to encode again.
set output [open $folder/wires.txt w]
set unrouted 0
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "Route: $name has no wire"
    incr unrouted
    continue
  }
  set steps {}
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 - 3 {
        switch $op {
          0 { set step [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
          1 { set step [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
          2 { set step [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
          3 { set step [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
        }
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
          lappend step [list [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
        }
        lappend steps $step
      }
      4 {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        lappend steps [list rect {*}[patch_offsets [$net getWire] [$decoder getJunctionId]]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      12 {
        break
      }
      default {
        utl::error FLW 973 "wire step $op of $name is not handled"
      }
    }
  }
  puts $output [list $name $steps]
}
close $output

set summary [open $folder/summary.txt w]
puts $summary "markers $markers"
puts $summary "unrouted $unrouted"
puts $summary "held $held"
puts $summary "held_shapes $held_shapes"
puts $summary "kept_cells [dict size $kept_cells]"
close $summary
