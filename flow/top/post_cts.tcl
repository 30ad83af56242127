# Clock controller flip-flops onto the root, then the common repair

# The tree builder balances the clock controller's five flip-flops with the
# core's registers, deep in the tree (about 1,170 ps), while the clock gate and
# multiplexer that they drive sit at its root (about 120 ps). They are moved
# onto the clock gate's own clock net, so that each enable launches with the
# clock that it gates, and the buffers left without a load are removed.
set block [ord::get_db_block]
set gate_net [[[$block findInst u_occ/u_fast_gate] findITerm CLK] getNet]
set left_nets {}
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match u_occ/* [$inst getName]] || $clock_pin eq "NULL" || [$inst getName] eq "u_occ/u_fast_gate"} {
    continue
  }
  set old_net [$clock_pin getNet]
  if {$old_net eq $gate_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $gate_net
  lappend left_nets $old_net
  incr moved
}

# Unloaded clock buffers
set removed 0
while {[llength $left_nets]} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend left_nets $input_net
  }
}
puts "Clock controller: $moved flip-flops moved to the root, $removed buffers removed"

source $::env(XCHG_ROOT)/flow/scripts/post_cts.tcl
