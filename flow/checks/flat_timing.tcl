proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc line {text} {
  puts $::summary $text
  puts $text
}

# A search frees the path ends of the one before, so each slack is taken at once.
proc worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-"
  }
  format %.1f [get_property [lindex $ends 0] slack]
}

# Path groups are named by the capture clock and the kind of check, and set_max_delay ends form their own.
proc group_of {end} {
  if {[$end is_path_delay]} {
    return "max_delay"
  }
  set clock [get_property $end endpoint_clock]
  set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
  return "$name [$end check_role]"
}

# INPUTS
foreach name {CORNER LIB_FILES TOP_NETLIST BANK_NETLIST SDC_FILE SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set bank_spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]
if {($top_spef eq "") != ($bank_spef eq "")} {
  fail "parasitics are given for one level only"
}
set parasitics [expr {$top_spef ne ""}]

# An estimate runs on placed netlists with ideal clocks, and its figures are reported but never judged.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
if {!$estimate && !$parasitics} {
  fail "TOP_SPEF and BANK_SPEF are not set"
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(SDC_FILE) $top_spef $bank_spef] {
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
set banks [get_cells * -filter "ref_name == l1_bank"]
if {![llength $banks]} {
  fail "no l1_bank instance in $::env(TOP_NETLIST)"
}

# PARASITICS
if {$parasitics} {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
}

# CONSTRAINTS
# With a built tree the constraints propagate the clocks and take port budgets from the mean register arrival.
set ::clock_tree_built [expr {!$estimate}]
read_sdc $::env(SDC_FILE)
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# SUMMARY
set summary [open $::env(SUMMARY) w]
set source [expr {$parasitics ? "parasitics of [file tail $top_spef] and [file tail $bank_spef]" : "no parasitics"}]
if {$estimate} {
  line "ESTIMATE: flat timing of espoo_tex at $corner with ideal clocks and $source"
} else {
  line "flat timing of espoo_tex at $corner with propagated clocks and $source"
}
line "[llength $banks] banks, constraints [file tail $::env(SDC_FILE)], slack in ps"
if {$parasitics} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation report not understood"
  }
  line "drivers without parasitics: $unannotated"
}

# Worst per path group
set worst {}
foreach {check delay} {setup max hold min} {
  line ""
  line [format "%-24s %10s  %s" "$check group" slack endpoint]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no constrained $check path"
  }
  foreach end $ends {
    set slack [get_property $end slack]
    line [format "%-24s %10.1f  %s" [group_of $end] $slack [get_full_name [get_property $end endpoint]]]
    if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
}

# Bank boundaries
line ""
line [format "%-10s %-9s %10s %10s" instance direction setup hold]
foreach bank $banks {
  set name [get_full_name $bank]
  foreach direction {input output} {
    set pins [get_pins $name/* -filter "direction == $direction"]
    line [format "%-10s %-9s %10s %10s" $name $direction [worst_through $pins max] [worst_through $pins min]]
  }
}
set crossing [get_pins [lmap bank $banks { string cat [get_full_name $bank] /* }]]
report_checks -through $crossing -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > [file rootname $::env(SUMMARY)]_crossing.rpt
report_checks -through $crossing -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded >> [file rootname $::env(SUMMARY)]_crossing.rpt

# RESULT
line ""
set setup [dict get $worst setup]
set hold [dict get $worst hold]
if {$estimate} {
  line [format "ESTIMATE flat timing: setup %.1f ps, hold %.1f ps, not a sign-off figure" $setup $hold]
  close $summary
  exit 0
}
if {$setup < 0 || $hold < 0} {
  line [format "FAIL flat timing: setup %.1f ps, hold %.1f ps at %s" $setup $hold $corner]
  close $summary
  exit 1
}
line [format "PASS flat timing: setup %.1f ps, hold %.1f ps at %s" $setup $hold $corner]
close $summary
exit 0
