# STRIPS ABOVE THE SRAMS
# Between each SRAM's north end and the die edge lies a strip of 0.288 um, a few horizontal tracks wide, which
# the global route used as a shortcut over the SRAM and overfilled. It is closed to wires on M2 to M4, so that
# such nets cross on M5 or below the SRAM.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] >= [$die yMax]} {
    continue
  }
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMax] [$box xMax] [$die yMax]
  }
}

# ROUTE DRAW
# ROUTE_DRAW picks the router's draw (route.mk sets it for the bank).
if {[info exists ::env(ROUTE_DRAW)] && $::env(ROUTE_DRAW) ne ""} {
  set_global_routing_random -seed $::env(ROUTE_DRAW)
}
