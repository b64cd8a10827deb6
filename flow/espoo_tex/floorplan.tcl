source $::env(FLOORPLAN_NUMBERS)

set block [ord::get_db_block]
set die [$block getDieArea]

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# BANKS AND ROB SRAMS
# Banks above the spine stand in R0 and those below in MX, so that every bank's pin edge faces the spine. Their
# origins lie on the 2.16 um by 0.432 um grid, which keeps rails and tracks of the one abstract in step in both
# orientations. The two ROB SRAMs stand at the east side of the west block on either side of the spine, their
# pins towards the west block's logic.
set macros {}
foreach {name place} $macro_places {
  lassign $place x y orientation
  if {[$block findInst $name] eq "NULL"} {
    error "no macro $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend macros $name
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $macros} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# HALOS
lassign $macro_halo halo_x halo_y
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [to_dbu $halo_x], [$die xMin])}] \
    [expr {max([$box yMin] - [to_dbu $halo_y], [$die yMin])}] \
    [expr {min([$box xMax] + [to_dbu $halo_x], [$die xMax])}] \
    [expr {min([$box yMax] + [to_dbu $halo_y], [$die yMax])}]
}

