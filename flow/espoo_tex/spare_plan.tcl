# SPARE PLAN
# Lattices over the west and east blocks, and more clusters at the AHB slave, the counters and the control
# synchronizers. The spine gets none: outside the fences its rows are kept for repeaters and the ways up to M6,
# and inside them the stations' registers line up with their buses. With two clusters in each long fence the
# return and fill buses lost 41 ps at global route. The margin keeps clusters clear of the fences' edges.
variable spare_areas [apply {{} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMax]
  set east [$core xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "l1_bank"} {
      set box [$inst getBBox]
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  set um [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $west $east]
  lassign [lmap value $um {expr {$value / double($dbu)}}] x0 y0 x1 y1 west east
  return [list [list $x0 $y0 $west $y1 14.0 28.6] [list $east $y0 $x1 $y1 10.0 28.6]]
}}]
variable spare_focus {u_control.u_ahb.* 2 u_control.u_counters.* 3 u_control.u_control_sync.* 1}
variable spare_margin {4.0 1.08}
variable spare_search 6.0
