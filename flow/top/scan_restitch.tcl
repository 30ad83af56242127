# Top scan chains restitched by clock leaf

# As in the slice, the flip-flops between two lockup latches are regrouped by
# the net on their clock pin, the groups follow each other in the order of
# their mean position in the old chain, and inside a group the old order
# stays. Chains 0 to 39 enter the top from a slice's scan_out pin, and
# nothing moves across that pin or across a latch, so every chain keeps its
# members and its length.
#
# A flip-flop whose output reaches the data input of the next one in the chain
# stays right in front of it. The stitch placed each synchronizer's early
# stages that way, so that their outputs reach nothing else.
source $::env(XCHG_ROOT)/flow/scripts/scan_trace.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

proc feeds_data {from to} {
  set open [list [[scan_output $from] getNet]]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {$load eq $to && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        lappend open [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc clock_net_name {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_changes {members} {
  set changes 0
  set previous ""
  foreach inst $members {
    set leaf [clock_net_name $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Slice chains, named as the stitch named them
set slice_table {}
set file [open $::env(SLICE_CHAIN_TABLE)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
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
set slice_chains $::env(SLICE_SCAN_CHAINS)
set passing_count [expr {[llength $slices] * $slice_chains}]

# Chains traced from a slice's scan_out or the scan_in buffer
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain < $passing_count} {
    set slice [$block findInst [lindex $slices [expr {$chain / $slice_chains}]]]
    set net [[$slice findITerm "scan_out\[[expr {$chain % $slice_chains}]\]"] getNet]
  } else {
    set in_buffer [$block findInst "scan_in_buffer_$chain"]
    if {$in_buffer eq "NULL"} {
      utl::error FLW 985 "no scan input buffer for chain $chain"
    }
    set net [[$in_buffer findITerm Y] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 986 "chain $chain has no head net"
  }
  set members {}
  while 1 {
    set iterm [scan_successor $net]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend members $inst
      set net [[scan_output $inst] getNet]
    } elseif {[$inst getName] eq "scan_lockup_$chain"} {
      break
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  dict set chains $chain $members
}

# Mean clock arrival over the top's core-clock flip-flops
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 988 "no clocked flip-flops found"
}
set port_mean [expr {$total / $count}]
puts [format "Scan restitch: mean flip-flop clock arrival %.1f ps over %d pins" $port_mean $count]

proc leaf_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Segments between lockup latches
set new_table {}
set touched {}
set moved 0
set kept_pairs 0
set leaf_hops_before 0
set leaf_hops_after 0
dict for {chain members} $chains {
  set segments {}
  set segment {}
  foreach inst $members {
    set source [source_inst [[$inst findITerm SI] getNet]]
    if {[llength $segment] && ($source eq "NULL" || [is_lockup $source])} {
      lappend segments $segment
      set segment {}
    }
    lappend segment $inst
  }
  lappend segments $segment

  set order {}
  set segment_index 0
  foreach segment $segments {
    # Head net and tail latch
    set first [lindex $segment 0]
    set head_net [[$first findITerm SI] getNet]
    if {$segment_index + 1 < [llength $segments]} {
      set next_head [[[lindex $segments [expr {$segment_index + 1}] 0] findITerm SI] getNet]
      set tail_latch [source_inst $next_head]
    } else {
      set tail_latch [$block findInst "scan_lockup_$chain"]
    }
    if {![is_lockup $tail_latch]} {
      utl::error FLW 989 "segment $segment_index of chain $chain ends in no lockup latch"
    }

    # Units: a flip-flop and any that it feeds directly behind it
    set units {}
    set unit {}
    set index 0
    foreach inst $segment {
      if {[llength $unit] && ![feeds_data [lindex $unit end 1] $inst]} {
        lappend units $unit
        set unit {}
      } elseif {[llength $unit]} {
        incr kept_pairs
      }
      lappend unit [list $index $inst]
      incr index
    }
    lappend units $unit

    # The scan_in port register of a top-only chain stays first
    set fixed {}
    if {$segment_index == 0 && $chain >= $passing_count} {
      set fixed [lindex $units 0]
      set units [lrange $units 1 end]
    }

    # The last unit stays last. Its output reaches the lockup latch through
    # the buffers that placement put on that wire, often across the die to a
    # scan_out pin; a new last flip-flop there left the wire unbuffered, and
    # run top-restitch-1 missed setup on scan_out by 140 ps.
    set tail {}
    if {[llength $units]} {
      set tail [lindex $units end]
      set units [lrange $units 0 end-1]
    }

    # Groups by clock net of each unit's first flip-flop, ordered by mean old position
    set groups {}
    foreach unit $units {
      dict lappend groups [clock_net_name [lindex $unit 0 1]] $unit
    }
    set ranked {}
    dict for {leaf entries} $groups {
      set sum 0
      set size 0
      foreach unit $entries {
        foreach entry $unit {
          incr sum [lindex $entry 0]
          incr size
        }
      }
      set arrival [leaf_arrival [lindex $entries 0 0 1]]
      lappend ranked [list $leaf [expr {double($sum) / $size}] $arrival]
    }
    set ranked [lsort -real -index 1 $ranked]

    # Behind a slice, the head group lies near the mean
    if {$segment_index == 0 && $chain < $passing_count} {
      set pick -1
      for {set i 0} {$i < [llength $ranked]} {incr i} {
        set arrival [lindex $ranked $i 2]
        if {[string is double -strict $arrival] && abs($arrival - $port_mean) <= 15.0} {
          set pick $i
          break
        }
      }
      if {$pick > 0} {
        set ranked [concat [list [lindex $ranked $pick]] [lreplace $ranked $pick $pick]]
      }
    }

    set segment_order [lmap entry $fixed {lindex $entry 1}]
    foreach rank $ranked {
      foreach unit [dict get $groups [lindex $rank 0]] {
        foreach entry $unit {
          lappend segment_order [lindex $entry 1]
        }
      }
    }
    foreach entry $tail {
      lappend segment_order [lindex $entry 1]
    }
    if {[lindex $segment_order end] ne [lindex $segment end]} {
      utl::error FLW 991 "segment $segment_index of chain $chain changed its last flip-flop"
    }
    if {[lsort $segment_order] ne [lsort $segment]} {
      utl::error FLW 990 "segment $segment_index of chain $chain lost flip-flops in the regrouping"
    }
    incr leaf_hops_before [leaf_changes $segment]
    incr leaf_hops_after [leaf_changes $segment_order]

    # Rewire
    foreach inst $segment {
      lappend touched [[$inst findITerm SI] getNet]
      [$inst findITerm SI] disconnect
    }
    # The latch keeps its wire from the unchanged last flip-flop.
    set previous $head_net
    foreach inst $segment_order {
      [$inst findITerm SI] connect $previous
      set output [scan_output $inst]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_out_[$inst getName]"]
        $output connect $previous
      }
    }
    foreach old $segment new $segment_order {
      if {$old ne $new} {
        incr moved
      }
    }
    lappend order {*}$segment_order
    incr segment_index
  }
  dict set new_table $chain $order
}

set removed [remove_unloaded_buffers $block $touched]
puts "Scan restitch: $removed buffers without a load removed"

# Chain table
set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
set lengths {}
dict for {chain order} $new_table {
  set names {}
  if {$chain < $passing_count} {
    set slice [lindex $slices [expr {$chain / $slice_chains}]]
    foreach name [dict get $slice_table [expr {$chain % $slice_chains}]] {
      lappend names $slice/$name
    }
  }
  lappend names {*}[lmap inst $order {$inst getName}]
  set position 0
  foreach name $names {
    puts $table "$chain\t$position\t$name"
    incr position
  }
  lappend lengths $position
}
close $table
puts "Scan restitch: $moved flip-flops changed place, $kept_pairs kept behind the flip-flop that feeds them;\
  leaf changes along the chains $leaf_hops_before before, $leaf_hops_after after;\
  chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
