source $::env(FLOORPLAN_NUMBERS)

# ROUTER SETTINGS
# Settings of the router's own, beyond OpenROAD's commands, are kept with the tools. They stay in the database
# for the later stages.
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}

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

# SPINE DENSITY
# The spine rows hold the stations and the repeaters of the buses. Left open, the placer spread the L0 and the
# return merge along the west pair's spine segment, where they overfilled the horizontal tracks at global route
# and stretched their gated clock trees over 250 um. A partial blockage keeps the spine between the blocks and
# outside the station fences at 30 % of cells, so that the west block's units stay in the west block. Fences
# would keep the port, repair and clock buffers out of the blocks.
lassign $west_block west_x0 west_y0 west_x1 west_y1
lassign $east_block east_x0 east_y0 east_x1 east_y1
lassign $spine spine_x0 spine_y0 spine_x1 spine_y1
set open_from $west_x1
foreach {name box} [concat $station_boxes [list end [list $east_x0 $spine_y0 $east_x0 $spine_y1]]] {
  set until [lindex $box 0]
  if {$until > $open_from} {
    set spine_blockage [odb::dbBlockage_create $block [to_dbu $open_from] [to_dbu $spine_y0] [to_dbu $until] \
      [to_dbu $spine_y1]]
    $spine_blockage setMaxDensity 30
  }
  set open_from [lindex $box 2]
}

# STATION FENCES
# Each station's registers and clock gate stand in a fence of spine rows where the specification's bus table
# puts the station. Left free, the placer spread them along the strip (the east pair's return station from
# x 12 to 471 um), so the station no longer cut its bus in two and its gated tree reached over the whole strip.
foreach {name box} $station_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$name.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "no cells of $name for its fence"
  }
  puts "Fence $name: $members cells in $box"
}
