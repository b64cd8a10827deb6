# AFTER GLOBAL PLACEMENT
# The chains are stitched first, so that no spare flop joins one.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
