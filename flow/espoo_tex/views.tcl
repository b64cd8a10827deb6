foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# ABSTRACT
if {$::env(VIEW_CORNER) eq ""} {
  read_def $::env(DEF_FILE)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# TIMING VIEW
# One corner in the session, or every view gets the slow corner's clock-to-output. The constraints are those of
# the functional mode without their driving cells, whose delay would be counted into every arc.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name espoo_tex_$::env(VIEW_CORNER) -cell_name espoo_tex $::env(VIEW_FILE)
