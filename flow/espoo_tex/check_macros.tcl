# MACRO LEGALITY
# A macro that is loose, outside the core, off its grid, overlapping another or turned the wrong way stops the flow.
source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set spine_middle [expr {round(([lindex $spine 1] + [lindex $spine 3]) / 2 * $dbu)}]

# Bank origins on the mirroring grid, SRAM origins on the site and M4 grid
set grid_x [dict create l1_bank [expr {round(0.432 * $dbu)}] fakeregfile_64x64 $site]
set grid_y [dict create l1_bank [expr {round(2.16 * $dbu)}] fakeregfile_64x64 [expr {round(2.16 * $dbu)}]]

set boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {![dict exists $grid_x $master]} {
    error "macro $name is a $master, which the floorplan does not plan for"
  }
  if {[$box xMin] % [dict get $grid_x $master] || [$box yMin] % [dict get $grid_y $master]} {
    error "macro $name at ([$box xMin], [$box yMin]) is off its grid"
  }
  if {$master eq "l1_bank"} {
    set above [expr {[$box yMin] > $spine_middle}]
    set wanted [expr {$above ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      error "bank $name is [$inst getOrient], its pins must face the spine ($wanted)"
    }
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
puts "Macros placed: [expr {[llength $boxes] / 2}]"
