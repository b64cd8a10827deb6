proc fail {message} {
  puts "FAIL hold paths: $message"
  exit 1
}

# INPUTS
foreach name {LIB_FILES TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE REPORT COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) \
  $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design espoo_tex
read_spef $::env(TOP_SPEF)
foreach bank [get_cells * -filter "ref_name == l1_bank"] {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# WORST HOLD PATHS
# One path an endpoint, with both clock paths written out, for the parser to take launch and capture arrival.
with_output_to_variable text {
  report_checks -path_delay min -group_path_count $::env(COUNT) -endpoint_path_count 1 -format full_clock \
    -digits 1
}
if {![string match "*slack*" $text]} {
  fail "no hold path reported"
}
set report [open $::env(REPORT) w]
puts $report $text
close $report
puts "PASS hold paths: report written to $::env(REPORT)"
