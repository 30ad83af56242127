# Read a written mode's SDC back: same constraints as the source, a reason above every exception

namespace eval handoff {}
set handoff::failures {}
proc fail {message} {
  lappend ::handoff::failures $message
  puts "FAIL  $message"
}

set handoff::level $::env(HANDOFF_LEVEL)
set handoff::sdc $::env(HANDOFF_SDC)
set handoff::reference $::env(HANDOFF_REFERENCE)

# Reasons
set handoff::exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path
  set_case_analysis set_disable_timing set_clock_groups}
set handle [open $handoff::sdc]
set handoff::lines [split [read $handle] \n]
close $handle
set handoff::count 0
foreach previous [concat {{}} [lrange $handoff::lines 0 end-1]] line $handoff::lines {
  if {[lindex [split [string trim $line]] 0] in $handoff::exceptions} {
    incr handoff::count
    set above [string trim $previous]
    if {[string index $above 0] ne "#" || [string length [string trimleft $above "# "]] < 10} {
      fail "[string range $line 0 80] has no reason above it"
    }
  }
}
puts "INFO  $handoff::count exceptions in $handoff::sdc"

# Same constraints as the source
source $::env(HANDOFF_ROOT)/scripts/checks/libraries.tcl
set libraries [mend_clock_gate [kit_libraries $::env(HANDOFF_PLATFORM) SS] $::env(HANDOFF_WORK)]
if {$handoff::level eq "top"} {
  lappend libraries $::env(HANDOFF_SLICE_LIB)
}
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $handoff::sdc
set handoff::again $::env(HANDOFF_WORK)/again.sdc
write_sdc -no_timestamp $handoff::again
# write_sdc's order of commands follows its own tables, so the two are
# compared as sorted lines.
foreach name [list $handoff::reference $handoff::again] {
  set handle [open $name]
  lappend handoff::texts [lsort [split [read $handle] \n]]
  close $handle
}
lassign $handoff::texts handoff::first handoff::second
set handoff::only_source {}
set handoff::only_copy {}
foreach line $handoff::first {
  if {[lsearch -exact -sorted $handoff::second $line] < 0} {
    lappend handoff::only_source $line
  }
}
foreach line $handoff::second {
  if {[lsearch -exact -sorted $handoff::first $line] < 0} {
    lappend handoff::only_copy $line
  }
}
if {[llength $handoff::only_source] + [llength $handoff::only_copy]} {
  fail "[llength $handoff::only_source] constraint lines of the source are not read back\
    (first '[string range [lindex $handoff::only_source 0] 0 120]'), [llength $handoff::only_copy] are new\
    (first '[string range [lindex $handoff::only_copy 0] 0 120]')"
}

if {[llength $handoff::failures]} {
  puts "check_sdc [file tail $handoff::sdc]: FAIL, [llength $handoff::failures] findings"
  exit 1
}
puts "check_sdc [file tail $handoff::sdc]: PASS"
