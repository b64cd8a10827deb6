read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] pins.tcl]

# The placement stage runs the pin placer after pins.tcl, and it must find nothing left to place.
place_pins -hor_layers M4 -ver_layers M5
write_def $::env(DEF_FILE)
