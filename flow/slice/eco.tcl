# Engineering change on the routed slice

# Run through the flow's "run" target with FLOW_VARIANT=eco. The input is the
# routed and filled slice of the base variant, copied to 6_0_eco_in.*; the
# output is 6_1_fill.odb, from which the flow's final report and GDS steps
# take over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Placement before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
remove_fillers
set cleared {}

# Routing layers and capacity as in the flow's global route. The router
# follows every change from here on. The resizer estimates the nets that it
# changes from placement, and the others keep their extracted parasitics.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}

# Setup in every sign-off mode
# The flow times one mode with the test controls free. Sign-off also times
# capture, where the BIST engine's select reaches the macro wrappers, and
# each mode's case analysis, so the repair reads each mode's constraints.
report_slack "before the change"
foreach mode {capture func bist} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XCHG_SDC)
  report_slack "$mode before repair"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose
  report_slack "$mode after repair"
}

# Slew
# A few scan enable nets end just over the 320 ps limit. Their drivers are
# sized up one step at a time, since buffering a routed net here would need
# global routes that the incremental router has not made yet.
set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set sized 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
      continue
    }
    set step [lsearch $ladder $size]
    if {$step < 0 || $step == [llength $ladder] - 1} {
      continue
    }
    set bigger [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$flavor]
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      incr sized
    }
  }
  puts "Slew: round $round, $sized drivers sized up"
  if {$sized == 0} {
    break
  }
}

# Chain-end lockup latches
# They drive the scan outputs, and sign-off holds every register on a port
# path to 5% of the period around the mean arrival. One that lies further
# than 25 ps from the mean goes onto the leaf net nearest to it whose arrival
# lies within 10 ps of the mean.
set clock_pins [all_registers -edge_triggered -clock_pins]
set total 0.0
set count 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "INF" && $arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean [expr {$total / $count}]
puts [format "Lockup latches: mean flip-flop clock arrival %.1f ps over %d pins" $mean $count]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {abs($arrival - $mean) < 10.0} {
    lappend leaves [list [$output getNet] {*}[$inst getLocation]]
  }
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {abs($arrival - $mean) < 25.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no leaf clock net within 10 ps of the mean for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "Lockup latches: %s from %.1f ps onto %s" [$inst getName] $arrival [$best getName]]
}

# Hold in every mode at the fast corner
foreach mode {capture func bist shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XCHG_SDC)
  report_slack "$mode hold check"
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
}
foreach mode {capture func bist} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(XCHG_SDC)
  report_slack "$mode after the change"
}

# Legal placement for the changed cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are rebuilt
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getOrigin]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cleared [$net getName] 1
    }
  }
}
foreach name [dict keys $cleared] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Change: [dict size $changed] cells changed or moved, [dict size $cleared] nets to route again"
global_route -end_incremental -verbose

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
