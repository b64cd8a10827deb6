source $::env(FLOORPLAN_NUMBERS)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP STRAPS
# Each rail has 16 um pads 50 um apart, the two lattices half a pitch apart in x and y. A 1.6 um M9 strap runs
# under every column of pads and a 1.6 um M8 strap under every row, so each pad sits on a crossing of its own
# net's straps and the other net's straps pass 25 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set bump_width 1.6
set bump_spacing [expr {$pad_pitch / 2 - $bump_width}]
lassign $pad_offset pad_x pad_y
set m9_offset [expr {$pad_x - $core_x}]
set m8_offset [expr {$pad_y - $core_y}]

# CORE GRID
# M1 and M2 rails under the top's rows, joined by M5 strap pairs to the M6 straps. M6 and M7 cover the whole
# strip, the banks too, and carry the current to the bump straps. M6 straps every 8.64 um keep nine tenths of
# the layer for the spine buses.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 12.96 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $bump_width -spacing $bump_spacing -pitch $pad_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $bump_width -spacing $bump_spacing -pitch $pad_pitch \
  -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches on V6 and V8 are set by hand, because the grid's own via arrays break the cut spacing
# of the sign-off deck there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The bank's supply pins are its M5 straps, which the M6 straps cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells l1_bank -grid_over_boundary
add_pdn_connect -grid bank -layers {M5 M6}

# ROB SRAM GRID
# The SRAM's rails are on M4: M5 straps across them, joined to the M6 straps.
define_pdn_grid -name rob_sram -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_stripe -grid rob_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rob_sram -layers {M4 M5}
add_pdn_connect -grid rob_sram -layers {M5 M6}
