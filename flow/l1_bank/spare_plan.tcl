# SPARE PLAN
# One lattice over the core, 30 x 12.8 um, two points down each channel between facing SRAMs, and two more
# clusters at each of the lock counters, the LRU state that allocation reads, and the pending queue. The bands
# below the inner SRAMs are left to the wires from the channels, as in the floorplan.
variable spare_areas [apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] 29.9 12.8]]
  set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    set gap [expr {([lindex $right 0] - [lindex $left 2]) / double($dbu)}]
    if {$gap < 20} {
      lappend areas [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3] 100.0 21.0]
    }
  }
  return [lmap area $areas {
    lassign $area x0 y0 x1 y1 pitch_x pitch_y
    list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] $pitch_x $pitch_y
  }]
}}]
variable spare_keepout [apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set widest 0
  foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > $widest} {
      set widest [expr {[lindex $right 0] - [lindex $left 2]}]
      set inner [list $left $right]
    }
  }
  # The SRAM halo of config.mk (MACRO_PLACE_HALO), which the placement stage does not see
  set halo 2.0
  return [lmap sram $inner {
    lassign $sram x0 y0 x1 y1
    list [expr {$x0 / double($dbu) - $halo}] [expr {[$core yMin] / double($dbu)}] \
      [expr {$x1 / double($dbu) + $halo}] [expr {$y0 / double($dbu)}]
  }]
}}]
variable spare_focus {u_locks.* 2 u_tags.lru* 2 u_pending.* 2}
variable spare_margin {0.5 0.0}
variable spare_search 6.0
