source [file join [file dirname [info script]] scan_enable.tcl]

# SETUP REPAIR
# Setup only, on the placement's wire estimates; hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup

# SPINE DENSITY
# The partial blockage over the spine has guided global placement. It goes before legalization, which would
# take the taps under it for overlaps, and the buffers of repair and of the clock tree may use the spine freely.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
