# Top clock after the tree builder, then the common repair

source $::env(XCHG_ROOT)/flow/top/clock_stage.tcl
source $::env(XCHG_ROOT)/flow/top/scan_restitch.tcl
source $::env(XCHG_ROOT)/flow/top/lockup_leaves.tcl
source $::env(XCHG_ROOT)/flow/scripts/post_cts.tcl

# Hold buffers by class
# Each chain of hold buffers is followed to its driver and its loads. A chain
# that touches a slice pin is an interface cell, one that touches a port is a
# port cell, one that ends on a scan input is a shift-path cell.
proc chain_class {inst} {
  set class internal
  foreach direction {A Y} {
    set chain $inst
    for {set step 0} {$step < 64} {incr step} {
      set net [[$chain findITerm $direction] getNet]
      if {[llength [$net getBTerms]]} {
        return port
      }
      set next ""
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock]} {
          return interface
        }
        if {$direction eq "Y" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set class scan
        }
        if {[string match hold* [$other getName]] && $other ne $chain} {
          set next $other
        }
      }
      if {$next eq ""} {
        break
      }
      set chain $next
    }
  }
  return $class
}

set block [ord::get_db_block]
set counts [dict create interface 0 port 0 scan 0 internal 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match hold* [$inst getName]]} {
    dict incr counts [chain_class $inst]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Hold buffers: %d on slice links and drains, %d on ports, %d on scan shift paths, %d other, %d in all of %d cells (%.1f%%)" \
  [dict get $counts interface] [dict get $counts port] [dict get $counts scan] [dict get $counts internal] \
  $total $cells [expr {100.0 * $total / $cells}]]
