# Scan chains restitched by clock leaf

# The chains were stitched at placement, before the tree existed, so
# neighbours in a chain often sit on different leaves and the shift path
# between them needs hold buffers. Each chain keeps its flip-flops and its
# lockup latches. Between two latches the flip-flops are regrouped by the net
# on their clock pin, the groups follow each other in the order of their mean
# position in the old chain, and inside a group the old order stays. The
# first group of a chain is one whose leaf arrives near the flip-flops' mean,
# since the head flip-flop is a port register for scan_in.
set block [ord::get_db_block]

source $::env(XCHG_ROOT)/flow/scripts/scan_trace.tcl

# Chains traced from scan_in
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$in_buffer eq "NULL"} {
    utl::error FLW 975 "no scan input buffer for chain $chain"
  }
  set net [[$in_buffer findITerm Y] getNet]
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

# Mean clock arrival over the flip-flops, against which sign-off holds the
# port registers
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 971 "no clocked flip-flops found"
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
set leaf_hops_before 0
set leaf_hops_after 0
dict for {chain members} $chains {
  set segments {}
  set segment {}
  foreach inst $members {
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      utl::error FLW 972 "[$inst getName] in chain $chain has no scan input"
    }
    set source [source_inst $si_net]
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
    # A repair buffer may sit on a shift path, so the tail latch is found from
    # the chain's order: the latch that drives the next segment's head, or the
    # chain's end latch.
    set first [lindex $segment 0]
    set head_net [[$first findITerm SI] getNet]
    if {$segment_index + 1 < [llength $segments]} {
      set next_head [[[lindex $segments [expr {$segment_index + 1}] 0] findITerm SI] getNet]
      set tail_latch [source_inst $next_head]
    } else {
      set tail_latch [$block findInst "scan_lockup_$chain"]
    }
    if {![is_lockup $tail_latch]} {
      utl::error FLW 973 "segment $segment_index of chain $chain ends in no lockup latch"
    }
    set tail_pin [$tail_latch findITerm D]
    lappend touched [$tail_pin getNet]

    # Groups by clock net, ordered by mean old position
    set groups {}
    set index 0
    set previous_leaf ""
    foreach inst $segment {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_hops_before
      }
      set previous_leaf $leaf
      dict lappend groups $leaf [list $index $inst]
      incr index
    }
    set ranked {}
    dict for {leaf entries} $groups {
      set sum 0
      foreach entry $entries {
        incr sum [lindex $entry 0]
      }
      set arrival [leaf_arrival [lindex $entries 0 1]]
      lappend ranked [list $leaf [expr {double($sum) / [llength $entries]}] $arrival]
    }
    set ranked [lsort -real -index 1 $ranked]

    # The chain's head group lies near the mean
    if {$segment_index == 0} {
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

    set segment_order {}
    foreach rank $ranked {
      foreach entry [dict get $groups [lindex $rank 0]] {
        lappend segment_order [lindex $entry 1]
      }
    }
    incr leaf_hops_after [expr {[llength $ranked] - 1}]

    # Rewire
    foreach inst $segment {
      lappend touched [[$inst findITerm SI] getNet]
      [$inst findITerm SI] disconnect
    }
    $tail_pin disconnect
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
    $tail_pin connect $previous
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

set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
dict for {chain order} $new_table {
  set position 0
  foreach inst $order {
    puts $table "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $table
puts "Scan restitch: $moved flip-flops changed place; leaf changes along the chains $leaf_hops_before before, $leaf_hops_after after"
