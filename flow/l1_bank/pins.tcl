# PIN TABLE
# Every signal pin stands where the committed table puts it: the bank's pins of release 1.4, which the top's
# floorplan, spine and port budgets are built around. The table was written from that layout by
# flow/l1_bank/pin_table.py, and the pin check holds the routed layout to it.
set block [ord::get_db_block]
set rows {}
set table [open $::env(BANK_PIN_TABLE)]
while {[gets $table line] >= 0} {
  if {[string match #* $line] || $line eq "pin,edge,layer,position" || $line eq ""} {
    continue
  }
  lassign [split $line ,] pin edge layer position
  if {$edge ne "south"} {
    error "pin table: $pin is on the $edge edge, the bank's pins are all on the south edge"
  }
  dict set rows $pin [list $layer $position]
}
close $table

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $rows $name]} {
    error "pin table: $name is not in $::env(BANK_PIN_TABLE)"
  }
  lassign [dict get $rows $name] layer position
  place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
  dict unset rows $name
}
if {[dict size $rows]} {
  error "pin table: [dict size $rows] pins of the table are not in the netlist, such as [lindex [dict keys $rows] 0]"
}
