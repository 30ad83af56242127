# Bad input for the top's slice pin step (flow/top/eco_slice_pins.tcl): a copy
# of the slice's views LEF with one VDD rectangle on M6 shortened by 1 um.
# The step must stop on it (FLW-0843), since its pins no longer cover what
# the top was laid out with.
read_db $::env(XCHG_BAD_DB)
set source $::env(XCHG_BAD_LEF)
set damaged $::env(XCHG_BAD_DIR)/xchg_slice.lef
set file [open $source]
set lines [split [read $file] "\n"]
close $file
set pin ""
set done 0
set out {}
foreach line $lines {
  set words [string trim $line " \t;"]
  if {[regexp {^PIN\s+(\S+)$} $words -> pin]} {
  } elseif {!$done && $pin eq "VDD" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x1 y1 x2 y2]} {
    set line "        RECT  $x1 $y1 [expr {$x2 - 1.0}] $y2 ;"
    set done 1
  }
  lappend out $line
}
if {!$done} {
  puts "FAIL  no VDD rectangle in $source"
  exit 1
}
set file [open $damaged w]
puts -nonewline $file [join $out "\n"]
close $file
set ::env(ADDITIONAL_LEFS) $damaged
if {[catch {source $::env(XCHG_ROOT)/flow/top/eco_slice_pins.tcl} message]} {
  if {[string match "*FLW-0843*" $message] || [string match "*slice pin VDD on M6*" $message]} {
    puts "PASS  the slice pin step stopped on the damaged views: $message"
    exit 0
  }
  puts "FAIL  the slice pin step stopped, but not on the union: $message"
  exit 1
}
puts "FAIL  the slice pin step accepted views whose VDD pin lacks 1 um of a strap"
exit 1
