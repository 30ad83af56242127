# Scan chain stitching in placement order

# The scan flip-flops are grouped by clock root (the net above clock gates
# and buffers). Each group is sorted into rows of equal count by height and
# walked west to east and back, the groups one after the other, and the walk
# is cut into SCAN_CHAINS chains whose lengths differ by one at most. Every
# chain starts at a buffer on scan_in[k] and ends in a lockup latch and a
# buffer on scan_out[k], and a lockup latch also sits where a chain passes
# from one clock root to the next. The latch is clocked by the root that the
# chain leaves and is open while it is low, so the next flip-flop sees the
# bit half a cycle later and holds it safely.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a cell whose outputs now drive nothing, and then the same for the
# drivers of its inputs, so that the tie-off behind scan_out disappears.
proc remove_dead_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    remove_dead_cell $driver
  }
}

# Clock root of a clock pin: up through clock gates, buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flip-flops by clock root
set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 931 "[$inst getName] is already stitched"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "NULL"} {
    utl::error FLW 933 "[$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  dict lappend groups [$root getName] [list $inst $x $y]
}
set flop_count 0
dict for {root members} $groups {
  incr flop_count [llength $members]
}
if {$flop_count < $chain_count} {
  utl::error FLW 932 "only $flop_count scan flip-flops for $chain_count chains"
}

# Walk, largest group first
set walk {}
set walk_roots {}
foreach root [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
  }}} [dict keys $groups]] {
  set members [dict get $groups $root]
  set count [llength $members]
  set row_count [expr {max(1, round(2.0 * $chain_count * $count / $flop_count))}]
  set by_height [lsort -integer -index 2 $members]
  for {set row 0} {$row < $row_count} {incr row} {
    set first [expr {$row * $count / $row_count}]
    set last [expr {($row + 1) * $count / $row_count - 1}]
    set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lrange $by_height $first $last]] {
      lappend walk [lindex $entry 0]
      lappend walk_roots $root
    }
  }
  puts "Scan group on $root: $count flip-flops"
}

# Chains
set lockup_count 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $walk $first $last]
  set roots [lrange $walk_roots $first $last]

  # Input buffer
  set in_name "scan_in\[$chain\]"
  set in_net [port_net $block $in_name]
  set in_buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" [pin_location $block $in_name]]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$in_buffer findITerm Y] connect $previous

  # Flip-flops
  set position 0
  set current_root [lindex $roots 0]
  foreach inst $members root $roots {
    if {$root ne $current_root} {
      set lockup [new_cell $block $lockup_master "scan_lockup_${chain}_$lockup_count" [$inst getLocation]]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [$block findNet $current_root]
      set previous [odb::dbNet_create $block "scan_lockup_net_${chain}_$lockup_count"]
      [$lockup findITerm Q] connect $previous
      incr lockup_count
      set current_root $root
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_out_[$inst getName]"]
      $output connect $previous
    }
    puts $chain_file "$chain\t$position\t[$inst getName]"
    incr position
  }

  # Output: the tie-off from the RTL is removed first
  set out_name "scan_out\[$chain\]"
  set out_net [port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_off [$iterm getInst]
      $iterm disconnect
      remove_dead_cell $tie_off
    }
  }
  set out_location [pin_location $block $out_name]
  set lockup [new_cell $block $lockup_master "scan_lockup_$chain" $out_location]
  set out_buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" $out_location]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [$block findNet $current_root]
  set latched [odb::dbNet_create $block "scan_lockup_chain_$chain"]
  [$lockup findITerm Q] connect $latched
  [$out_buffer findITerm A] connect $latched
  [$out_buffer findITerm Y] connect $out_net
  puts "Scan chain $chain: [llength $members] flip-flops"
}
close $chain_file
puts "Scan lockup latches between clock roots: $lockup_count"

global_connect
