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
# One corner in the session, or every view would take the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name l1_bank_$::env(VIEW_CORNER) -cell_name l1_bank $::env(VIEW_FILE)
