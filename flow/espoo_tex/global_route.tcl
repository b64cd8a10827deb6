# FULL ROUTE
# The incremental routes of the flow's repairs can end with gcell edges over the adjusted capacity in the spine,
# where a full route of the same netlist fits, so the nets are routed once more in full on the router's default
# draw. ROUTE_DRAW, unset in the flow, lets a run judge another draw. The route before marks the edges over in
# the database, so its markers go first.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
if {[info exists ::env(ROUTE_DRAW)] && $::env(ROUTE_DRAW) ne ""} {
  set_global_routing_random -seed $::env(ROUTE_DRAW)
}
puts "Full global route"
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_full.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# REPORTS
# Timing on the global routes
set stage grt
source [file join [file dirname [info script]] report_timing.tcl]
