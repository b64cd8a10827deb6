# CONSTRAINT CHECKS
# An untimed endpoint, an unclocked register or a port without a delay stops the flow.
source [file join [file dirname [info script]] .. untimed.tcl]
set gaps [untimed_paths]
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave paths of the bank untimed"
}
