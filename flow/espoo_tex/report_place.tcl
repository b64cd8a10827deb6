source $::env(FLOORPLAN_NUMBERS)

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINT CHECKS
# An untimed endpoint, an unclocked register or a port without a delay stops the flow here.
source [file join [file dirname [info script]] .. untimed.tcl]
set gaps [untimed_paths]
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "the constraints leave paths of the placed top untimed"
}

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT SS
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement
set timing $reports/espoo_tex_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing
report_checks -path_delay max -format end -group_path_count 200 >> $timing

# SPINE HOPS
# Paths from a station to a bank input pin and from a bank output pin to a station, worst first
set banks [get_cells u_bank*]
set hops $reports/espoo_tex_place_spine.rpt
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $hops
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "direction == output"] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $hops
report_checks -path_delay max -to [get_pins -of_objects $banks -filter "direction == input"] \
  -group_path_count 40 -format end >> $hops
report_checks -path_delay max -from [get_pins -of_objects $banks -filter "direction == output"] \
  -group_path_count 40 -format end >> $hops

# PORT BUDGETS
# The bank's constraints give the spine side 545 ps of every port path and the bank the rest, 337 ps after the
# 27 ps of uncertainty. Each hop is judged by the bank's timing view and also as if the bank took its whole share:
# an input hop may take 545 ps from the clock edge to the pin, and an output hop what is left after a clock to
# pin of 337 ps.
proc hop_slacks {direction bank} {
  set spine_share 545.0
  set bank_share 337.0
  set pins [get_pins -of_objects [get_cells $bank] -filter "direction == $direction"]
  if {$direction eq "input"} {
    set paths [find_timing_paths -to $pins -group_path_count 4000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from $pins -group_path_count 4000 -endpoint_path_count 4]
  }
  if {[llength $paths] == 0} {
    return [list untimed untimed ""]
  }
  set view 1e9
  set budget 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    set view [expr {min($view, $slack)}]
    set start [lindex [get_property $path points] 0]
    if {$direction eq "input"} {
      set here [expr {$spine_share - [get_property $path arrival]}]
      set pin [get_full_name [get_property $path endpoint]]
    } else {
      set here [expr {$slack - ($bank_share - [get_property $start arrival])}]
      set pin [get_full_name [get_property $start pin]]
    }
    if {$here < $budget} {
      set budget $here
      set worst $pin
    }
  }
  list [format "%.1f" $view] [format "%.1f" $budget] $worst
}

# AREA BY REGION
proc inside {x y box} {
  expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}
}
set regions [dict create west $west_block east $east_block spine $spine]
set area [dict create west 0.0 east 0.0 spine 0.0 elsewhere 0.0]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set bank_area 0.0
set cells 0
set spares 0
set spare_area 0.0
set slvt 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "l1_bank"} {
    set bank_area [expr {$bank_area + $size}]
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set region elsewhere
  foreach {name box} $regions {
    if {[inside $x $y $box]} {
      set region $name
      break
    }
  }
  dict set area $region [expr {[dict get $area $region] + $size}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $size}]
    incr spares
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan
  }
}
proc box_area {box} {
  expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}
}
set top_area [expr {[dict get $area west] + [dict get $area east] + [dict get $area spine] + [dict get $area elsewhere]}]

set summary [open $reports/espoo_tex_place_summary.rpt w]
puts $summary [format "setup WNS at SS            %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS at SS            %8.1f ps" [total_negative_slack -max]]
puts $summary [format "core                       %8.3f x %.3f um" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}]]
puts $summary [format "banks                      %8.1f um2" $bank_area]
puts $summary [format "top cells and SRAMs        %8.1f um2, %.1f %% of the core outside the banks" $top_area \
  [expr {100 * $top_area / ($core_area - $bank_area)}]]
foreach name {west east spine} {
  set box [dict get $regions $name]
  puts $summary [format "%-26s %8.1f um2 in %.1f um2, %.1f %%" "$name block" [dict get $area $name] \
    [box_area $box] [expr {100 * [dict get $area $name] / [box_area $box]}]]
}
puts $summary [format "cells in channels          %8.1f um2" [dict get $area elsewhere]]
puts $summary [format "without spares             %8.1f um2, %.1f %% of the core outside the banks" \
  [expr {$top_area - $spare_area}] [expr {100 * ($top_area - $spare_area) / ($core_area - $bank_area)}]]
puts $summary [format "cells                      %8d (spare and tie cells apart)" $cells]
puts $summary [format "spare and tie cells        %8d, %.1f um2" $spares $spare_area]
puts $summary [format "scan flops                 %8d" $scan]
puts $summary [format "SLVT share                 %8.1f %%" [expr {100.0 * $slvt / ($cells + $spares)}]]
puts $summary "worst hop slacks (ps)      by the bank's view, and by the port budgets with the pin"
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach direction {input output} {
    lassign [hop_slacks $direction $bank] view budget pin
    puts $summary [format "  %-7s %-6s %18s %8s  %s" $bank $direction $view $budget $pin]
  }
}
close $summary
puts [exec cat $reports/espoo_tex_place_summary.rpt]

# NETLIST
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/espoo_tex_place.v
