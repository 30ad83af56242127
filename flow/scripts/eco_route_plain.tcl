# ECO detailed route on the whole database

# The held route (eco_route_held.tcl) left 35 markers between the new wires
# and held ones on the slice of slice-drt-4, since a held wire can't move.
# Here the router starts from the database's own wires and guides and
# routes the changed nets, and it may move a neighbour's wire to clear a
# marker. Sign-off extracts the result afresh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_in.sdc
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
if {[llength $before] == 0} {
  utl::error FLW 979 "ECO route: no net to route"
}

# Neighbours of the changed cells
# On the top of top-drt-3 the router stopped in its first pass with DRT-1231
# on a flip-flop's SE pin beside a new hold buffer, a pin whose net the
# change never touched: the wires around it left it no access point. Where
# the router stops so, the wires of every net with a pin on a cell within
# 1.5 um of a changed cell are taken off too, up to 64 pins a net, and the
# router runs again.
proc free_neighbours {block before} {
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {round(1.5 * $unit)}]
  set changed_boxes {}
  foreach name $before {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set neighbour_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $changed_boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" \
              && [llength [$net getITerms]] <= 64} {
            dict set neighbour_nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $neighbour_nets {
    odb::dbWire_destroy [$net getWire]
  }
  set ::before [unrouted_nets $block]
  puts "ECO route: [dict size $neighbour_nets] neighbouring nets taken off, [llength $::before] nets to route"
}

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
file delete -force $report
set arguments {-verbose 1}
if {[info exists ::env(DETAILED_ROUTE_ARGS)]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
}
if {[catch {detailed_route -output_drc $report {*}$arguments} message]} {
  puts "ECO route: the router stopped ($message)"
  free_neighbours $block $before
  file delete -force $report
  detailed_route -output_drc $report {*}$arguments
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
  utl::error FLW 980 "ECO route failed: [join $failures {; }]"
}
puts "ECO route: [llength $before] nets routed, no marker, [expr {[clock seconds] - $start}] s"

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
