set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# SRAM COLUMNS
# The four SRAMs stand at the north edge of the core, the outer edge of the bank, in slice order from west to
# east. Each pair faces the channel between its two columns (MY on the west, R0 on the east, as the pins are on
# the west side of the cell), so each slice's data registers sit between their SRAM and their pins on the south
# edge.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four SRAMs in the bank, found [llength $srams]"
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc on_site {x site} {
  expr {round($x / $site) * $site}
}

# The columns stand as high as the core allows with their pins on the tracks of the pin layer.
set pin [lindex [[$master findMTerm clk] getMPins] 0]
set pin_box [lindex [$pin getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set highest [expr {[$core yMax] - [$master getHeight]}]
foreach track [[$block findTrackGrid $pin_layer] getGridY] {
  if {$track - $pin_offset <= $highest} {
    set y [expr {($track - $pin_offset) / double($dbu)}]
  }
}
set columns [list \
  $core_left MY \
  [on_site [expr {$core_left + $sram_width + $::env(SRAM_CHANNEL)}] $site_width] R0 \
  [on_site [expr {$core_right - 2 * $sram_width - $::env(SRAM_CHANNEL)}] $site_width] MY \
  [expr {$core_right - $sram_width}] R0]

foreach name $srams {x orientation} $columns {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# HALOS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - round($halo_x * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - round($halo_y * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
}

# CORRIDORS
# Nothing crosses an SRAM below M5, so the band below each inner SRAM is the only way from a pair's channel to
# the logic in the middle. Filled with tag and queue flops, it ended one to seven tracks over after repair, so
# global placement keeps cells out of it. Its rows, taps and rails stay, so the blockage is soft: the taps stand
# under it, and fill closes the rows.
foreach name [list [lindex $srams 1] [lindex $srams 2]] {
  set box [[$block findInst $name] getBBox]
  set corridor [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [$core yMin] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [$box yMin]]
  $corridor setSoft
}
