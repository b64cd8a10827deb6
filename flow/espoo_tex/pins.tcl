# PIN TABLE
# Every signal pin is placed from the committed table (make pin-plan), which leaves the router's pin placer
# nothing to move.
set table [file join [file dirname [info script]] pins.csv]
set stream [open $table]
set rows {}
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    lappend rows [split $line ,]
  }
}
close $stream
if {[lindex $rows 0] ne {pin edge layer position}} {
  error "$table does not start with the columns pin,edge,layer,position"
}
set rows [lrange $rows 1 end]

# EVERY SIGNAL PIN ONCE
set block [ord::get_db_block]
set planned [dict create]
foreach row $rows {
  set name [lindex $row 0]
  if {[llength $row] != 4 || [dict exists $planned $name]} {
    error "$table has a malformed or repeated row: [join $row ,]"
  }
  dict set planned $name $row
}
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set unplanned [lmap name $signals { if {[dict exists $planned $name]} continue; set name }]
set unknown [lmap name [dict keys $planned] { if {$name in $signals} continue; set name }]
if {[llength $unplanned]} {
  error "[llength $unplanned] signal pins are not in $table: [lrange [lsort -dictionary $unplanned] 0 9]"
}
if {[llength $unknown]} {
  error "[llength $unknown] rows of $table name no pin of [$block getName]: [lrange [lsort -dictionary $unknown] 0 9]"
}

# PLACES
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
foreach row $rows {
  lassign $row name edge layer position
  switch $edge {
    north { set location [list $position $die_top] }
    south { set location [list $position $die_bottom] }
    west { set location [list $die_left $position] }
    east { set location [list $die_right $position] }
    default { error "$table places $name on an edge '$edge'" }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# place_pin moves a pin to the nearest track without a word, so each one is read back.
set moved {}
foreach row $rows {
  lassign $row name edge layer position
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {$edge in {north south}} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } else {
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {abs($middle - $position * $dbu) > 0.5} {
    lappend moved "$name ([format %.3f [expr {$middle / $dbu}]] um)"
  }
}
if {[llength $moved]} {
  error "[llength $moved] pins do not stand where $table places them: [lrange $moved 0 9]"
}
