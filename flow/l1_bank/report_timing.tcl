set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/l1_bank_${stage}_summary.rpt w]

# TIMING BY CORNER
puts $summary [format "%-6s %10s %10s %10s %10s  (ps)" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/l1_bank_${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/l1_bank_${stage}_hold.rpt

# PORT REGISTERS
# Registers one stage from a port, scan enable aside, since it reaches every flop
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# CLOCK ARRIVALS
# Latency of each rising-edge clock pin, midway between early and late as the port budgets count it, with the
# SRAMs kept apart and the clock gates left out.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set arrivals {}
set sram_arrivals {}
set slew 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set macro [expr {[get_property $inst ref_name] in $macros}]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  foreach corner $::env(CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set time [expr {($early + $late) / 2}]
    if {$macro} {
      dict set sram_arrivals $corner $name $time
    } else {
      dict set arrivals $corner $name $time
    }
  }
  if {!$macro} {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}

puts $summary ""
puts $summary [format "%-6s %8s %8s %8s %8s %8s %10s %8s  (ps)" corner sinks minimum mean maximum skew \
  "port regs" "off mean"]
foreach corner $::env(CORNERS) {
  set times [dict values [dict get $arrivals $corner]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set off 0.0
  set count 0
  dict for {name time} [dict get $arrivals $corner] {
    if {[dict exists $port_registers $name]} {
      set off [expr {max($off, abs($time - $mean))}]
      incr count
    }
  }
  puts $summary [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %10d %8.1f" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $off]
  foreach {name time} [expr {[dict exists $sram_arrivals $corner] ? [dict get $sram_arrivals $corner] : {}}] {
    puts $summary [format "%-6s SRAM %s %+.1f from the mean" $corner $name [expr {$time - $mean}]]
  }
}
puts $summary [format "clock slew at register pins, worst corner %.1f ps" $slew]

# AREA AND CELLS
# Fill and decap cells are left out, so the figures stay comparable from stage to stage.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary ""
puts $summary [format "cell area    %8.1f um2 (taps included)" $cell_area]
puts $summary [format "utilization  %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cells        %8d" $cells]
puts $summary [format "SLVT share   %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/l1_bank_${stage}_summary.rpt]
