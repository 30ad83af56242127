# ECO detailed route on the whole database

# The held route (eco_route_held.tcl) left 35 markers between the new wires
# and held ones on the slice of slice-drt-4, since a held wire can't move.
# Here the router starts from the database's own wires and guides and
# routes the changed nets, and it may move a neighbour's wire to clear a
# marker. Sign-off extracts the result afresh.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_ROUTE_FROM = 6_0_eco_route_failed.odb continues a route that ended
# with markers (make eco-route-top-continue)
set route_from 6_0_eco_grt.odb
set continuing [expr {[info exists ::env(ECO_ROUTE_FROM)] && $::env(ECO_ROUTE_FROM) ne ""}]
if {$continuing} {
  set route_from $::env(ECO_ROUTE_FROM)
}
load_design $route_from 6_0_eco_in.sdc
# The level's own settings for the detailed route, as in the flow's route
# (the top's router stops at M7: 32 nets went up to M8 in top-eco-3 without it)
source_step_tcl PRE DETAIL_ROUTE
set block [ord::get_db_block]
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb
set start [clock seconds]

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set before [unrouted_nets $block]
puts "ECO route: [llength $before] nets without wires"
if {[llength $before] == 0 && !$continuing} {
  utl::error FLW 979 "ECO route: no net to route"
}

# Where the router stops for a pin without access point (DRT-1231)
# On the top of top-drt-3 the router stopped in its first pass with DRT-1231
# on a flip-flop's SE pin beside a new hold buffer, a pin whose net the
# change never touched (top-eco-1). Taking off the wires of every net on a
# cell within 1.5 um of a changed cell (11,201 nets) moved the stop to the
# SI pin of another flip-flop two passes later (top-eco-1, top-eco-2). So
# where the router stops so, every signal wire is taken off, the global
# route's guides are kept, and the router routes the whole block again from
# them, with pin access computed afresh for every cell.
proc free_all {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  set ::before [unrouted_nets $block]
  puts "ECO route: the wires of all $count routed signal nets taken off, [llength $::before] nets to route from the guides"
}

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# The nets that markers name, and the nets round each marker, lose their
# wires, so that the router has room round the spot. Round a marker means on
# a cell within reach um of it, or with a global route guide that comes
# within reach um of it (the nets that share its routing cells: the short of
# top-eco-18 lay in an empty corner above S2, where no cell is near).
# Clock nets and nets of more than ECO_ROUTE_NEAR_MAX_PINS pins (default 16)
# keep their wires: routed again alone among the routed neighbours of their
# far pins, such a net (a scan enable branch in the merge region) stopped
# the router with DRT-1231 in top-eco-18. Returns the number of markers and
# of nets freed.
proc free_near_markers {block report reach_um} {
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $unit)}]
  set max_pins [expr {[info exists ::env(ECO_ROUTE_NEAR_MAX_PINS)] ? $::env(ECO_ROUTE_NEAR_MAX_PINS) : 16}]
  set names {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $unit) - $reach}] [expr {round($y1 * $unit) - $reach}] \
        [expr {round($x2 * $unit) + $reach}] [expr {round($y2 * $unit) + $reach}]]
    }
  }
  close $file
  set near {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set near [$net getName] 1
          }
        }
        break
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set hit 0
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set near [$net getName] 1
        break
      }
    }
  }
  set kept 0
  foreach name [dict keys $near] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" \
        || [llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} {
      incr kept
      continue
    }
    dict set names $name 1
  }
  set freed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "ECO route: [dict size $near] nets round the markers, $kept of them clock nets or of more than $max_pins pins kept"
  return [list [llength $boxes] $freed]
}
set reach_um [expr {[info exists ::env(ECO_ROUTE_REACH)] ? $::env(ECO_ROUTE_REACH) : 3}]

# Continuing: the last markers' nets, and every net on a cell within
# ECO_ROUTE_REACH um (default 3) of a marker, lose their wires. The release
# run's top ended its rounds with 14 shorts against S2's outline in the 12 um
# channel between S2 and S3, on three nets between repeaters there.
if {$continuing} {
  file copy -force $report $report-before-continuing
  lassign [free_near_markers $block $report $reach_um] marker_count freed
  puts "ECO route: continuing from $route_from, $marker_count markers, wires of $freed nets taken off"
  set before [unrouted_nets $block]
}
file delete -force $report
set arguments {-verbose 1}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
}
# ECO_ROUTE_END_ITER bounds the router's passes where it is set. The top's
# routes reached their last few markers within 15 passes, and a route that
# stalls on a marker spends its remaining passes (up to 64, about 40 s each
# at the top) on it; the rounds below take such markers instead.
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
# With ECO_ROUTE_FRESH = 1 the wires come off before the first route (the
# top stopped on DRT-1231 twice in top-eco-1 and top-eco-2, and its fresh
# route was clean in top-eco-3, but the release run's fresh route stalled on
# markers where the incremental one was clean; see flow.mk).
if {$continuing} {
  set message "continued route"
  detailed_route -output_drc $report {*}$arguments
} elseif {[info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH) eq "1"} {
  free_all $block
  set message "fresh route"
  detailed_route -output_drc $report {*}$arguments
} elseif {[catch {detailed_route -output_drc $report {*}$arguments} message]} {
  puts "ECO route: the router stopped ($message)"
  free_all $block
  file delete -force $report
  detailed_route -output_drc $report {*}$arguments
}

# Rounds on the last markers
# The fresh route of the top in the release run stalled on one M6 spacing
# marker between a net and S2's corner for its last 40 passes. Where markers
# are left, the wires of the nets that they name come off and the router
# routes those nets again, up to ECO_ROUTE_ROUNDS times.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
proc report_text {report} {
  if {![file exists $report]} {
    return ""
  }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  set names [marker_nets $report]
  if {[llength $names] == 0} {
    break
  }
  set freed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend freed $name
    }
  }
  if {[llength $freed] == 0} {
    break
  }
  puts "ECO route: round $round, wires of [llength $freed] marked nets taken off: [join [lrange $freed 0 9] {, }]"
  file copy -force $report $report-before-round-$round
  set previous [report_text $report]
  if {[catch {detailed_route -output_drc $report {*}$arguments} message]} {
    puts "ECO route: round $round stopped ($message)"
    break
  }
  # A round that gives back the same markers on the same nets is not run
  # again: in top-eco-17 and top-eco-18 the marked nets alone, routed again,
  # found the same spot each time.
  if {[report_text $report] eq $previous} {
    puts "ECO route: round $round gave back the same markers"
    break
  }
}

# Rounds round the last markers
# Where markers are left, the marked nets and the nets round each marker
# (free_near_markers) lose their wires and are routed again, up to
# ECO_ROUTE_NEAR_ROUNDS times (default 2). They run in the session of the
# route itself: make eco-route-top-continue, which starts a new session on
# the kept database, stopped twice with DRT-1231 on one scan enable pin in
# the merge region whether or not that pin's net had been taken off
# (top-eco-18), while the rounds of the same session had routed on.
set near_rounds [expr {[info exists ::env(ECO_ROUTE_NEAR_ROUNDS)] ? $::env(ECO_ROUTE_NEAR_ROUNDS) : 2}]
for {set round 1} {$round <= $near_rounds} {incr round} {
  if {[llength [marker_nets $report]] == 0} {
    break
  }
  file copy -force $report $report-before-near-round-$round
  lassign [free_near_markers $block $report $reach_um] marker_count freed
  puts "ECO route: near round $round, $marker_count markers, wires of $freed nets within $reach_um um taken off"
  if {[catch {detailed_route -output_drc $report {*}$arguments} message]} {
    puts "ECO route: near round $round stopped ($message)"
    break
  }
}

# Markers and opens
set failures {}
set markers 0
if {[file exists $report]} {
  set file [open $report]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
} else {
  lappend failures "no marker report $report"
}
if {$markers > 0} {
  lappend failures "$markers routing markers (see $report)"
}
set after [unrouted_nets $block]
if {[llength $after] > 0} {
  lappend failures "[llength $after] nets without wires: [join [lrange $after 0 9] {, }]"
}
if {[llength $failures] > 0} {
  # The routed database is kept for a look or a later round
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
  utl::error FLW 980 "ECO route failed: [join $failures {; }]"
}
puts "ECO route: [llength $before] nets routed, no marker, [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
