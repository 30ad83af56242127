# Bump feed points of the top as sign-off power sources

set root [file normalize [file join [file dirname [info script]] ..]]
# Inputs
# TOP_DB names the database with the grid (the final one by default), and BUMP_SOURCES the
# TOML file written, which holds the [power] sources of the top's sign-off configuration.
set results [file join $root build top results asap7 xchg_top base]
set database [file join $results 6_final.odb]
if {[info exists ::env(TOP_DB)]} {
  set database $::env(TOP_DB)
}
set output [file join $root build top bump_sources.toml]
if {[info exists ::env(BUMP_SOURCES)]} {
  set output $::env(BUMP_SOURCES)
}

read_db $database
source [file join $root flow top bump_sites.tcl]

set file [open $output w]
puts $file "# Feed points on M9 under every supply bump pad, from $database"
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points [bump_feed_points $net M9]
  if {[llength $points] == 0} {
    utl::error FLW 801 "no M9 strap of $net lies under a bump"
  }
  set entries [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $file "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  puts "$net: [llength [bump_sites $net]] bumps, [llength $points] feed points"
}
close $file
puts "Wrote $output"
