# PARASITICS BY CORNER
# The extracted file is read once more for each corner, because a single read leaves the fast corner's hold
# a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# REPORTS
set stage final
source [file join [file dirname [info script]] report_timing.tcl]

# ROUTER MARKERS
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/5_route_drc.rpt]]
}
set summary [open $::env(REPORTS_DIR)/espoo_tex_final_summary.rpt a]
puts $summary "router markers      $markers"
close $summary
puts "Router markers: $markers"
