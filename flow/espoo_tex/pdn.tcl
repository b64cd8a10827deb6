source $::env(FLOORPLAN_NUMBERS)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP STRAPS
# Each rail has 16 um pads 50 um apart, the two lattices half a pitch apart in x and y. A 1.6 um M9 strap runs
# under every column of pads and a 1.6 um M8 strap under every row, so each pad sits on a crossing of its own
# net's straps. M8 and M9 have 0.4 ohm a square, so these straps alone dropped 7 % on VDD and 10 % on VSS
# at 170 mW. Each net gets four more straps on each layer, 5 and 10 um to either side of its pad lattice, which
# keeps them 5 um from the other net's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bump_width 1.6
lassign $pad_offset pad_x pad_y
set m9_offset [expr {$pad_x - $core_x}]
set m8_offset [expr {$pad_y - $core_y}]

# CORE GRID
# M1 and M2 rails under the top's rows, joined by M5 strap pairs to the M6 straps. M6 and M7 cover the whole
# strip, the banks too, and carry the current to the bump straps. M6 straps every 8.64 um keep nine tenths of
# the layer for the spine buses. One M6 pair is centred on the spine, which keeps the others 3 um from the
# banks' pin edges. With a pair against the pin edge of the banks above the spine, the router's M6 landings
# on their pins broke end-of-line rules there at every bank strap (91 markers). M7 pairs every 5.4 um take a
# fifth of the layer: a strap has 0.74 ohm an um, and every 12.96 um they left the west block 6 mV short.
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod(([lindex $spine 1] + [lindex $spine 3] - $m6_pair) / 2 - $core_y, 8.64)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 3.0
foreach {net lattice} [list VDD 0 VSS [expr {$pad_pitch / 2}]] {
  foreach shift {-10 -5 0 5 10} {
    add_pdn_stripe -grid core -layer M8 -nets $net -width $bump_width -pitch $pad_pitch \
      -offset [expr {fmod($m8_offset + $lattice + $shift + 2 * $pad_pitch, $pad_pitch)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $bump_width -pitch $pad_pitch \
      -offset [expr {fmod($m9_offset + $lattice + $shift + 2 * $pad_pitch, $pad_pitch)}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches on V6 and V8 are set by hand, because the grid's own via arrays break the cut spacing
# of the sign-off deck there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The bank's supply pins are its M5 straps, which the M6 straps cross. Each bank draws about 50 mA, so M6
# straps come every 4.32 um over it, 2 um and more inside its pin edge.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells l1_bank -grid_over_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# ROB SRAM GRID
# The SRAM's rails are on M4, 0.096 um wide: wide M5 straps every 1.08 um across them and M6 straps every
# 2.16 um over the SRAM. With the core's straps alone each SRAM's 4 mW dropped 20 mV under it.
define_pdn_grid -name rob_sram -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_stripe -grid rob_sram -layer M5 -width 0.312 -spacing 0.192 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid rob_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rob_sram -layers {M4 M5}
add_pdn_connect -grid rob_sram -layers {M5 M6}
add_pdn_connect -grid rob_sram -layers {M6 M7} -cut_pitch 0.078
