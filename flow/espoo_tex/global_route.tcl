# FULL ROUTE
# The incremental routes of the flow's repairs end with gcell edges over the adjusted capacity in the spine,
# where a full route of the same netlist fits. The nets are routed once more in full. Where a draw still leaves
# an edge over, the next seed is tried. Each route marks the edges over in the database, so the markers of the
# route before go first.
set block [ord::get_db_block]
foreach seed {1 2 3 4 5 6 7 8} {
  puts "Full global route, seed $seed"
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  set_global_routing_random -seed $seed
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_full.rpt
  set markers [$block findMarkerCategory "Global route"]
  if {$markers eq "NULL" || [$markers getMarkerCount] == 0} {
    break
  }
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# REPORTS
# Timing on the global routes
set stage grt
source [file join [file dirname [info script]] report_timing.tcl]
