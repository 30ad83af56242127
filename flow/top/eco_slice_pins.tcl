# Supply pins of the slice's master from the slice's final views (the top's change, on load)

# The top is laid out from the slice's early views, and its database keeps
# the master that it read then. Sign-off's drop analysis at the top takes
# one node for each rectangle of a block's supply pin. Where the abstract
# wrote each M6 strap as one rectangle across the whole block, each strap
# took its share of the slice's current at its middle, 115 um from the
# top's vias, and the drop read 8.1% at S0 (top-signoff-4); with the pins
# cut at the slice's own M5 straps, as the routed slice writes them, the
# same layout read 1.35%. The views now list those segments too
# (write_views.tcl), and this step gives the top's master every supply pin
# rectangle of the LEF in SLICE_VIEWS that it lacks. Their union must equal
# the shapes that the top was laid out with, layer by layer, so that no wire
# or via of the top changes; the step stops otherwise.

# The slice's LEF among the flow's (SLICE_VIEWS decides which)
set slice_lef ""
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file tail $lef] eq "xchg_slice.lef"} {
    set slice_lef $lef
  }
}
if {$slice_lef eq "" || ![file exists $slice_lef]} {
  utl::error FLW 845 "no xchg_slice.lef among ADDITIONAL_LEFS"
}
puts "Slice pins: from $slice_lef"
set slice_master [[ord::get_db] findMaster xchg_slice]
if {$slice_master eq "NULL"} {
  utl::error FLW 841 "no master xchg_slice in the top's database"
}
set slice_unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Supply pin rectangles of the LEF, by pin and layer, in database units
proc lef_supply_shapes {lef unit} {
  set file [open $lef]
  set text [read $file]
  close $file
  set shapes {}
  set pin ""
  set layer ""
  set supply 0
  foreach line [split $text "\n"] {
    set words [string trim $line " \t;"]
    if {[regexp {^PIN\s+(\S+)$} $words -> pin]} {
      set supply 0
      set layer ""
    } elseif {$pin ne "" && $words eq "END $pin"} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^USE\s+(POWER|GROUND)} $words]} {
      set supply 1
    } elseif {$pin ne "" && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
    } elseif {$pin ne "" && $supply && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x1 y1 x2 y2]} {
      set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $unit)}}]
      if {![dict exists $shapes $pin $layer]} {
        dict set shapes $pin $layer {}
      }
      dict with shapes {
        dict lappend $pin $layer $rect
      }
    }
  }
  return $shapes
}

# Area of the union of rectangles on a grid of their own edges
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        incr covered [expr {$y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        incr covered [expr {$y2 - $top}]
        set top $y2
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

set given [lef_supply_shapes $slice_lef $slice_unit]
set replaced 0
foreach term [$slice_master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  if {![dict exists $given $name]} {
    utl::error FLW 842 "$slice_lef has no supply pin $name"
  }
  set old {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend old [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set new [dict get $given $name]
  foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set old_area [expr {[dict exists $old $layer] ? [union_area [dict get $old $layer]] : 0}]
    set new_area [expr {[dict exists $new $layer] ? [union_area [dict get $new $layer]] : 0}]
    if {$old_area != $new_area} {
      utl::error FLW 843 "slice pin $name on $layer: the views cover $new_area, the top's master $old_area (square database units)"
    }
  }
  # OpenDB adds shapes to a master but does not take them away, so the
  # views list the whole straps too (write_views.tcl) and only the missing
  # rectangles are added.
  set have {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      dict set have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set mpin [lindex [$term getMPins] 0]
  set count 0
  dict for {layer rects} $new {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    foreach rect $rects {
      if {![dict exists $have [list $layer {*}$rect]]} {
        odb::dbBox_create $mpin $tech_layer {*}$rect
        incr count
      }
    }
  }
  puts "Slice pins: $name had [dict size $have] rectangles, $count added from the views, same union on every layer"
  incr replaced
}
if {$replaced == 0} {
  utl::error FLW 844 "the top's master xchg_slice has no supply pin"
}
