# Supply bump sites of the top

# VDD and VSS share one 50 um bump array in a checkerboard, so that every bump of one rail has
# bumps of the other on its four sides and its own rail's nearest bumps lie on the diagonals,
# 70.7 um away. A site whose 16 um pad would leave the L is not used. We shift the array
# against the outline so that no die edge or notch edge lies farther from the nearest bump
# column (or row) than it must.

set ::bump_pitch 50.0
set ::bump_pad 16.0

proc bump_outline {} {
  set block [ord::get_db_block]
  set side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  return [list $side [expr {$side / 2.0}]]
}

proc bump_lines {first side q} {
  set half [expr {$::bump_pad / 2.0}]
  set lines {}
  for {set p $first} {$p + $half <= $side} {set p [expr {$p + $::bump_pitch}]} {
    if {$p - $half >= 0} {
      lappend lines $p
    }
  }
  return $lines
}

proc bump_grid_origin {} {
  lassign [bump_outline] side q
  set half [expr {$::bump_pad / 2.0}]
  set best {}
  for {set step 0} {$step < 200} {incr step} {
    set first [expr {$step * $::bump_pitch / 200.0}]
    set lines [bump_lines $first $side $q]
    set below [lmap p $lines {expr {$p + $half <= $q ? $p : [continue]}}]
    if {[llength $lines] == 0 || [llength $below] == 0} {
      continue
    }
    set cost [expr {max([lindex $lines 0], $side - [lindex $lines end], $q - [lindex $below end])}]
    if {$best eq "" || $cost < [lindex $best 1] - 1e-6} {
      set best [list $first $cost]
    }
  }
  return [lindex $best 0]
}

# Sites of one net: the array's sites inside the L whose row and column indices add up to an
# even number for VDD and an odd one for VSS
proc bump_sites {net} {
  lassign [bump_outline] side q
  set half [expr {$::bump_pad / 2.0}]
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  set lines [bump_lines [bump_grid_origin] $side $q]
  set sites {}
  set column 0
  foreach x $lines {
    set row 0
    foreach y $lines {
      if {($x + $half <= $q || $y + $half <= $q) && ($column + $row) % 2 == $parity} {
        lappend sites [list $x $y]
      }
      incr row
    }
    incr column
  }
  return $sites
}

# Feed points of one net
# Sign-off and the early grid run feed each bump at points on the net's top straps under its
# pad, every 3 um along each strap, as a pad soldered over them would.
proc bump_feed_points {net layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {$::bump_pad / 2.0}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  set points {}
  foreach site [bump_sites $net] {
    lassign $site x y
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
      set centre [expr {$vertical ? ($x0 + $x1) / 2 - $x : ($y0 + $y1) / 2 - $y}]
      if {abs($centre) > $half} {
        continue
      }
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        if {$vertical} {
          set point [list [expr {($x0 + $x1) / 2}] [expr {$y + $offset}]]
        } else {
          set point [list [expr {$x + $offset}] [expr {($y0 + $y1) / 2}]]
        }
        lassign $point px py
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          lappend points $point
        }
      }
    }
  }
  return $points
}
