# Read an abstract back and hold it to the outline and the pin edges

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

set failures {}
set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_LEF)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef -library $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL  $lef holds no macro $design"
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Union coverage of a target rectangle, on a grid cut at every edge
proc covers {rects target} {
  lassign $target tx0 ty0 tx1 ty1
  set xs [list $tx0 $tx1]
  set ys [list $ty0 $ty1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $tx0 && $x < $tx1} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > $ty0 && $y < $ty1} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      set x [expr {($xa + $xb) / 2.0}]
      set y [expr {($ya + $yb) / 2.0}]
      set hit 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# Shapes
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pins [$mterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "INFO  $design: [um $width] x [um $height] um, [dict size $pins] pins, obstructions on [dict size $obstructions] layers"

# Signal pins by edge
# Each pin shape lies inside the outline and touches one edge of it.
proc edge_of {x0 y0 x1 y1} {
  set edges {}
  if {$::design eq "xchg_top"} {
    set q $::q
    if {$y0 == 0} { lappend edges south }
    if {$x0 == 0} { lappend edges west }
    if {$y1 == 2 * $q && $x1 <= $q} { lappend edges north }
    if {$x1 == 2 * $q && $y1 <= $q} { lappend edges east }
    if {$y1 == $q && $x0 >= $q} { lappend edges notch_north_facing }
    if {$x1 == $q && $y0 >= $q} { lappend edges notch_east_facing }
  } else {
    if {$y0 == 0} { lappend edges south }
    if {$x0 == 0} { lappend edges west }
    if {$y1 == $::height} { lappend edges north }
    if {$x1 == $::width} { lappend edges east }
  }
  return $edges
}

if {$design eq "xchg_top"} {
  if {$width != $height} {
    fail "$design is [um $width] x [um $height] um, not the square bounding box of the L"
  }
  set q [expr {$width / 2}]
  set notch [list $q $q $width $height]
  puts "INFO  Q = [um $q] um, notch from ([um $q], [um $q]) to ([um $width], [um $height])"

  # Notch: nothing of the block, on any layer
  dict for {layer rects} $obstructions {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x1 > $q && $y1 > $q} {
        fail "obstruction on $layer at ([um $x0] [um $y0] [um $x1] [um $y1]) lies in the notch"
      }
    }
  }
  dict for {name shapes} $pins {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x1 > $q && $y1 > $q} {
        fail "pin $name on $layer at ([um $x0] [um $y0] [um $x1] [um $y1]) lies in the notch"
      }
    }
  }

  # The L as obstructions on every signal layer, up to the notch edges and
  # to within 2 um of the outer edges
  set margin [expr {2 * $dbu}]
  set arms [list west [list $margin $q $q [expr {$height - $margin}]] \
              south [list $margin $margin [expr {$width - $margin}] $q]]
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set edges_expected {
    s_axis_* {west}
    m_axis_* {notch_north_facing}
    {clk rst_n tck trst_n tap_* scan_* test_mode} {south}
  }
} else {
  set arms [list core [list [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {$width - 2 * $dbu}] [expr {$height - 2 * $dbu}]]]
  set signal_layers {M1 M2 M3 M4 M5 M6}
  set edges_expected {* {south}}
  foreach layer {M7 M8 M9} {
    if {[dict exists $obstructions $layer]} {
      fail "obstruction on $layer, which the top routes over the slice"
    }
  }
}
foreach layer $signal_layers {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach {arm target} $arms {
    set hole [covers $rects $target]
    if {$hole ne ""} {
      fail "$layer leaves the $arm area open at ([um [lindex $hole 0]], [um [lindex $hole 1]])"
    }
  }
}

# Pin edges
set on_notch {}
dict for {name shapes} $pins {
  if {$name in {VDD VSS}} {
    continue
  }
  set expected ""
  foreach {patterns sides} $edges_expected {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $sides
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edges [edge_of $x0 $y0 $x1 $y1]
    if {[lsearch -glob $edges notch_*] >= 0} {
      lappend on_notch $name
    }
    if {$expected eq ""} {
      fail "pin $name has no expected edge"
    } elseif {[llength $edges] != 1 || [lindex $edges 0] ni $expected} {
      fail "pin $name on $layer at ([um $x0] [um $y0] [um $x1] [um $y1]) is on '[join $edges {, }]', not on $expected"
    }
  }
}

# Supply pins
foreach name {VDD VSS} {
  if {![dict exists $pins $name]} {
    fail "no supply pin $name"
  }
}

if {$design eq "xchg_top"} {
  set egress [llength [lsearch -all -glob [dict keys $pins] m_axis_*]]
  puts "INFO  [llength [lsort -unique $on_notch]] pins on the notch edges, $egress egress pins"
}
if {[llength $failures]} {
  puts "check_lef $design: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_lef $design: PASS"
