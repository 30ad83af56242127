# Detailed route of the slice ECO

# Takes the ECO's globally routed database, routes the nets whose wires were
# removed, and fills the rows again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_in.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# On a routed block the router can stop on a pin of an untouched net that has
# no access point left (DRT-1231). That net loses its wires too, and the
# route starts again.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set done 0
for {set attempt 1} {$attempt <= 6 && !$done} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    set done 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [set file [open $log]]]]
  close $file
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  set pin [string map {\\ {}} [lindex $pins end]]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "no access point for $pin, whose net has no wires to remove"
  }
  puts "Route: attempt $attempt stopped at $pin, net [[$iterm getNet] getName] routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
if {!$done} {
  error "the ECO route did not finish in six attempts"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
