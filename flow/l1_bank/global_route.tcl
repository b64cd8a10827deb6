# REPORTS
# Timing on the global routes, after the flow's repair there
set stage grt
source [file join [file dirname [info script]] report_timing.tcl]
