# Scan chains of the top, stitched in placement order

# The top has far more flip-flops than one slice chain can take in 8 chains, so
# every one of the 48 chains carries top flip-flops. Chain 10k+j runs through
# chain j of slice k and then through a short run of top flip-flops picked around
# the slice's scan_out pin. Chains 40 and up hold the remaining top flip-flops,
# walked west to east and back in rows. Each chain ends in a lockup latch and a
# buffer on its scan_out port. A lockup latch also sits where a top chain passes
# between the core clock and the TAP's data register clock. Every synchronizer
# stage but the last is put right in front of the stage that it feeds, so that
# its output still reaches nothing else.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set slice_chains $::env(SLICE_SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set early_stage_patterns {*/first_stage* {u_reset_sync/stages\[[01]\]*}}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 950 "no port $name"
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

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes a cell whose outputs now drive nothing, then the same for the drivers
# of its inputs, so that the tie-off and port buffer behind scan_out go.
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

proc scan_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  return $output
}

# Flip-flop whose D is reached from a flip-flop's output through buffers and
# inverters only
proc next_stage {inst} {
  set nets [list [[scan_output $inst] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [$load findITerm SI] ne "NULL"} {
        return $load
      }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Rows of equal count by height, walked west to east and back
proc serpentine {entries row_count} {
  set count [llength $entries]
  set by_height [lsort -integer -index 2 $entries]
  set walk {}
  for {set row 0} {$row < $row_count} {incr row} {
    set first [expr {$row * $count / $row_count}]
    set last [expr {($row + 1) * $count / $row_count - 1}]
    set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lrange $by_height $first $last]] {
      lappend walk [lindex $entry 0]
    }
  }
  return $walk
}

# Scan flip-flops by clock root
set groups {}
set earlier_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 951 "[$inst getName] is already stitched"
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "NULL"} {
    utl::error FLW 952 "[$inst getName] has no clock"
  }
  set is_early 0
  foreach pattern $early_stage_patterns {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set is_early 1
    }
  }
  if {$is_early} {
    set next [next_stage $inst]
    if {$next eq ""} {
      utl::error FLW 953 "no next stage behind [$inst getName]"
    }
    dict set earlier_stages [$next getName] $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend groups [$root getName] [list $inst $x $y]
}
if {[dict size $groups] > 2} {
  utl::error FLW 954 "scan flip-flops on [dict size $groups] clock roots: [dict keys $groups]"
}
set core_root ""
set core_count 0
dict for {root members} $groups {
  if {[llength $members] > $core_count} {
    set core_root $root
    set core_count [llength $members]
  }
}
set core_flops [dict get $groups $core_root]
set other_flops {}
dict for {root members} $groups {
  if {$root ne $core_root} {
    set other_root $root
    set other_flops $members
  }
}
set top_count [expr {$core_count + [llength $other_flops] + [dict size $earlier_stages]}]
puts "Scan: $top_count top flip-flops, $core_count on $core_root, [llength $other_flops] on\
  [expr {[llength $other_flops] ? $other_root : "no other root"}], [dict size $earlier_stages]\
  synchronizer stages ahead of another"

# Chain lengths
# The slice's own chain table gives its chain lengths. The top's run after slice
# chain j is as long as makes that chain equal to a top-only chain.
set slice_lengths [lrepeat $slice_chains 0]
set slice_table {}
set file [open $::env(SLICE_CHAIN_TABLE)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
  lset slice_lengths $chain [expr {[lindex $slice_lengths $chain] + 1}]
  dict lappend slice_table $chain $name
}
close $file
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xchg_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_total [expr {[llength $slices] * [tcl::mathop::+ {*}$slice_lengths]}]
set passing_count [expr {[llength $slices] * $slice_chains}]
set top_only_count [expr {$chain_count - $passing_count}]
if {$top_only_count < 1} {
  utl::error FLW 955 "$chain_count chains leave none for the top"
}
set target [expr {double($slice_total + $top_count) / $chain_count}]
set top_lengths {}
foreach slice $slices {
  foreach length $slice_lengths {
    set run [expr {int(round($target - $length))}]
    if {$run < 1} {
      utl::error FLW 956 "slice chain of $length flip-flops is longer than the target [format %.1f $target]"
    }
    lappend top_lengths $run
  }
}

# Runs behind the slice chains
# Each slice scan_out pin takes its run from the nearest free core flip-flops,
# walked from the pin to the nearest next one each time.
set free {}
foreach entry $core_flops {
  dict set free [[lindex $entry 0] getName] $entry
}
set chain_members {}
set chain_index 0
foreach slice $slices {
  set slice_inst [$block findInst $slice]
  for {set j 0} {$j < $slice_chains} {incr j} {
    set iterm [$slice_inst findITerm "scan_out\[$j\]"]
    lassign [$iterm getAvgXY] found px py
    set here [list $px $py]
    set run [lindex $top_lengths $chain_index]
    set candidates {}
    dict for {name entry} $free {
      lappend candidates [list $name [distance $here [lrange $entry 1 2]]]
    }
    set picked {}
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr {$run - 1}]] {
      set name [lindex $candidate 0]
      lappend picked [dict get $free $name]
      dict unset free $name
    }
    set members {}
    while {[llength $picked]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach entry $picked {
        set d [distance $here [lrange $entry 1 2]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set entry [lindex $picked $best]
      set picked [lreplace $picked $best $best]
      lappend members [lindex $entry 0]
      set here [lrange $entry 1 2]
    }
    lappend chain_members $members
    incr chain_index
  }
}

# Top-only chains
# The other clock root's flip-flops sit in the middle of the top-only chain that
# passes nearest to them, so that the chain starts and ends on the core clock.
set rest [dict values $free]
set walk [serpentine $rest [expr {2 * $top_only_count}]]
set other_walk {}
if {[llength $other_flops]} {
  set other_walk [serpentine $other_flops 2]
  set x 0
  set y 0
  foreach entry $other_flops {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  set centre [list [expr {$x / [llength $other_flops]}] [expr {$y / [llength $other_flops]}]]
  set nearest 0
  set nearest_distance Inf
  set index 0
  foreach inst $walk {
    set d [distance $centre [$inst getLocation]]
    if {$d < $nearest_distance} {
      set nearest $index
      set nearest_distance $d
    }
    incr index
  }
}
set rest_total [expr {[llength $walk] + [llength $other_walk]}]
set core_lengths {}
for {set chain 0} {$chain < $top_only_count} {incr chain} {
  lappend core_lengths [expr {($chain + 1) * $rest_total / $top_only_count - $chain * $rest_total / $top_only_count}]
}
if {[llength $other_walk]} {
  set host [expr {min($top_only_count - 1, $nearest * $top_only_count / [llength $walk])}]
  lset core_lengths $host [expr {[lindex $core_lengths $host] - [llength $other_walk]}]
}
set first 0
foreach length $core_lengths {
  lappend chain_members [lrange $walk $first [expr {$first + $length - 1}]]
  incr first $length
}
if {[llength $other_walk]} {
  set index [expr {$passing_count + $host}]
  set members [lindex $chain_members $index]
  set middle [expr {[llength $members] / 2}]
  lset chain_members $index [concat [lrange $members 0 [expr {$middle - 1}]] $other_walk \
    [lrange $members $middle end]]
}

# Synchronizer stages
set placed_early 0
for {set index 0} {$index < [llength $chain_members]} {incr index} {
  set members {}
  foreach inst [lindex $chain_members $index] {
    set run [list $inst]
    set name [$inst getName]
    while {[dict exists $earlier_stages $name]} {
      set earlier [dict get $earlier_stages $name]
      set run [linsert $run 0 $earlier]
      set name [$earlier getName]
      incr placed_early
    }
    lappend members {*}$run
  }
  lset chain_members $index $members
}
if {$placed_early != [dict size $earlier_stages]} {
  utl::error FLW 957 "[expr {[dict size $earlier_stages] - $placed_early}] synchronizer stages\
    found no next stage on a chain"
}

# Stitching
set hop_count 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chain_members $chain]
  set position 0

  # Chain head: a slice's chain or a buffer on scan_in
  if {$chain < $passing_count} {
    set slice [lindex $slices [expr {$chain / $slice_chains}]]
    set j [expr {$chain % $slice_chains}]
    set previous [odb::dbNet_create $block "scan_slice_out_$chain"]
    [[$block findInst $slice] findITerm "scan_out\[$j\]"] connect $previous
    foreach name [dict get $slice_table $j] {
      puts $chain_file "$chain\t$position\t$slice/$name"
      incr position
    }
  } else {
    set in_name "scan_in\[$chain\]"
    set in_net [port_net $block $in_name]
    set in_buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" [pin_location $block $in_name]]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
    [$in_buffer findITerm Y] connect $previous
  }

  # Flip-flops
  set current_root $core_root
  foreach inst $members {
    set root [[clock_root [$inst findITerm CLK]] getName]
    if {$root ne $current_root} {
      set lockup [new_cell $block $lockup_master "scan_hop_lockup_${chain}_$hop_count" [$inst getLocation]]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [$block findNet $current_root]
      set previous [odb::dbNet_create $block "scan_hop_net_${chain}_$hop_count"]
      [$lockup findITerm Q] connect $previous
      incr hop_count
      set current_root $root
    }
    [$inst findITerm SI] connect $previous
    set output [scan_output $inst]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_out_[$inst getName]"]
      $output connect $previous
    }
    puts $chain_file "$chain\t$position\t[$inst getName]"
    incr position
  }
  if {$current_root ne $core_root} {
    utl::error FLW 958 "chain $chain ends off the core clock"
  }
  lappend lengths $position

  # Chain tail: the tie-off from the RTL goes first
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
  puts "Scan chain $chain: $position flip-flops, [llength $members] of them in the top"
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan: $chain_count chains of $shortest to $longest flip-flops\
  ([format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% spread),\
  $chain_count chain-end and $hop_count clock-branch lockup latches in the top"
if {$longest > 1.05 * $shortest} {
  utl::error FLW 959 "chain lengths $shortest to $longest differ by more than 5%"
}

global_connect
