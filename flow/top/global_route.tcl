# Global route of the placed top, for the congestion where the links cross the corner

# Run through the flow's "run" target, which provides the flow's variables.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/xchg_global_route_congestion.rpt
write_guides $::env(RESULTS_DIR)/xchg_global_route.guide
