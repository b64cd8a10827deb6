# INPUTS
foreach name {LEF_FILES LIB_FILES DEF_FILE RC_FILE SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL parasitics estimate: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(RC_FILE)] {
  if {![file readable $file]} {
    puts "FAIL parasitics estimate: missing input $file"
    exit 1
  }
}

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# PARASITICS
# Wires follow the placement with the platform's layer RC, before any routing.
source $::env(RC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
