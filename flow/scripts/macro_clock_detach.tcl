# Macro clock pins off the clock net before the tree is built

# The tree builder puts SRAM clock pins on a tree of their own, clocked well
# before the flip-flops, and the hold buffers at thousands of macro inputs
# follow. The pins are taken off here and hung on the register tree after it
# is built (macro_clock_attach.tcl). The net of each pin is kept as a
# property of the macro instance.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^[rw]?clk$} $pin] || $net eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $inst "clock_net_$pin" [$net getName]
    $iterm disconnect
    incr detached
  }
}
puts "Macro clocks: $detached pins taken off the clock net"

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# the upper layers. M5 (19 ohm/um) gives the tree builder and the repair after
# it a far closer insertion delay.
set_wire_rc -clock -layer M5
