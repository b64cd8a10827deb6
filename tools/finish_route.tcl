# MARKERS AT THE BANK PINS
# detailed_route leaves about 90 end-of-line markers on M6 at the pins of the banks above the spine, whose edge
# lies off the M6 track grid by three quarters of a pitch, and stops when the count no longer falls. finish_route
# mends the markers that are left; its count goes into the stage's marker report.
set markers [finish_route]
puts "Router markers after finish_route: $markers"
set report [open $::env(REPORTS_DIR)/5_route_finish.rpt w]
puts $report "markers $markers"
close $report
