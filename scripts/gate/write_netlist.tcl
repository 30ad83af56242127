# Gate-level netlist of one layout database, for simulation

read_db $::env(GATE_DB)

# Cells without signal pins (taps, fillers, decaps) are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(GATE_NETLIST)
puts "Netlist of $::env(GATE_DB) written to $::env(GATE_NETLIST)"
