# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# M5 strap pairs every 4.32 um (a multiple of 0.432 um, so they keep the top's M5 tracks in R0 and MX). The offset
# is chosen on the M5 pitch to keep the pairs clear of the SRAM edges, where a strap over the edge of a column
# gets no via to the SRAM's rails, and of the middle of the south edge, where the clock pin stands.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set reach [expr {2 * $strap_width + $strap_spacing + 0.2}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_clear [list [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_clear [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
set strap_offset 0
set widest 0
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
  set offset [expr {$step * 0.048}]
  set gap $strap_pitch
  foreach x $keep_clear {
    set from_start [expr {fmod($x - $offset + 0.1 + 100 * $strap_pitch, $strap_pitch)}]
    set clear [expr {$from_start < $reach ? 0 : min($from_start - $reach, $strap_pitch - $from_start)}]
    set gap [expr {min($gap, $clear)}]
  }
  if {$gap > $widest} {
    set widest $gap
    set strap_offset $offset
  }
}

# CORE GRID
# M1 and M2 rails under every row, and the M5 strap pairs that cross the SRAMs' M4 rails and are the partition's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
