set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINT CHECKS
# Repeated here because stitching adds the scan paths
source [file join [file dirname [info script]] check_constraints.tcl]

# TIMING AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/l1_bank_place_timing.rpt
report_checks -path_delay max -format end -group_path_count 200 >> $reports/l1_bank_place_timing.rpt

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set spares 0
set spare_area 0.0
set slvt 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan
  }
}

set summary [open $reports/l1_bank_place_summary.rpt w]
puts $summary [format "setup WNS at SS     %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS at SS     %8.1f ps" [total_negative_slack -max]]
puts $summary [format "core area           %8.1f um2 (%.3f x %.3f um)" $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "SRAM area           %8.1f um2" $macro_area]
puts $summary [format "cell area           %8.1f um2 (taps included)" $cell_area]
puts $summary [format "utilization         %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "without spares      %8.1f %%" [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
puts $summary [format "cells               %8d (spare and tie cells apart)" $cells]
puts $summary [format "spare and tie cells %8d, %.1f um2" $spares $spare_area]
puts $summary [format "scan flops          %8d" $scan]
puts $summary [format "SLVT share          %8.1f %%" [expr {100.0 * $slvt / ($cells + $spares)}]]
close $summary
puts [exec cat $reports/l1_bank_place_summary.rpt]

# NETLIST
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/l1_bank_place.v
