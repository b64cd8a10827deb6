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
estimate_parasitics -global_routing

# BALANCE ON THE FULL ROUTE
# The full route takes the clock nets another way than the balance rounds before it saw, and moved whole arms of
# the trunk by 20 ps. The branches are evened out once more on it, with incremental routes for the delay buffers.
source [file join [file dirname [info script]] balance_clock.tcl]
set_propagated_clock [all_clocks]
global_route -start_incremental
set update {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
balance_clock $update
balance_gates $update

# SETUP AFTER THE BALANCE
# The new delay buffers and gate moves come after the stage's repair, and shifted the long return bus of the east
# pair by up to 60 ps in a run with its density 0.5% higher, so setup is repaired once more.
set_dont_touch [get_cells clock_*]
set_dont_touch [get_nets clk_*]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# That repair can leave a long spine hop on one buffer: one of 112 um ended at 327 ps of slew after detailed
# routing, over the cells' 320 ps (trial C3). Slew and load are repaired with a margin for the detailed routes.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# REPORTS
# Timing on the global routes
set stage grt
source [file join [file dirname [info script]] report_timing.tcl]
