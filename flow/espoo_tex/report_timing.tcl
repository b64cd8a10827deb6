source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary_file $::env(REPORTS_DIR)/espoo_tex_${stage}_summary.rpt
set summary [open $summary_file w]

# TIMING BY CORNER
puts $summary [format "%-6s %10s %10s %10s %10s  (ps)" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
  puts $summary [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/espoo_tex_${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/espoo_tex_${stage}_hold.rpt

# PORT REGISTERS
# Registers one stage from a port of the clock, scan enable aside, since it reaches every flop
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}
set port_registers [port_registers]

# CLOCK ARRIVALS
# Top registers of each clock, as the port budgets count them: clock gates and macros left out
set register_pins [dict create clk {} hclk {}]
foreach clock {clk hclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell in {l1_bank fakeregfile_64x64}} {
      continue
    }
    dict lappend register_pins $clock $pin
  }
}

set slew 0.0
foreach pin [concat {*}[dict values $register_pins]] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

puts $summary ""
puts $summary [format "%-6s %-5s %6s %8s %8s %8s %8s %10s %8s  (ps)" corner clock sinks minimum mean maximum skew \
  "port regs" "off mean"]
foreach corner $::env(CORNERS) {
  foreach clock {clk hclk} {
    set times {}
    set off 0.0
    set count 0
    foreach pin [dict get $register_pins $clock] {
      set time [clock_arrival $pin $corner $clock]
      lappend times $time
      dict set arrival($corner) [get_full_name $pin] $time
    }
    set mean_time [mean $times]
    set clock_mean($corner,$clock) $mean_time
    foreach pin [dict get $register_pins $clock] {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set off [expr {max($off, abs([dict get $arrival($corner) [get_full_name $pin]] - $mean_time))}]
        incr count
      }
    }
    puts $summary [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %10d %8.1f" $corner $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean_time [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $count $off]
  }
}

# REGIONS, BANKS AND SRAMS
# Each region's mean, each bank's registers (pin arrival and the tree inside from its view) and each ROB SRAM
# clock pin, against the mean of all top registers of clk
set banks {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    l1_bank {
      lappend banks [$inst getName]
    }
    fakeregfile_64x64 {
      lappend srams [$inst getName]
    }
  }
}
foreach corner $::env(CORNERS) {
  set mean_time $clock_mean($corner,clk)
  set line [format "%-6s regions" $corner]
  foreach region {west_block spine_west spine_east east_block} {
    set times {}
    foreach name [clock_sinks clk_tap_$region] {
      if {[dict exists $arrival($corner) $name]} {
        lappend times [dict get $arrival($corner) $name]
      }
    }
    append line [format "  %s %+.1f" $region [expr {[mean $times] - $mean_time}]]
  }
  puts $summary $line
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    set at_pin [clock_arrival $pin $corner]
    set inside [bank_latency $corner [get_property $pin slew_max_rise]]
    puts $summary [format "%-6s bank %s registers %+.1f (pin %.1f, inside %.1f)" $corner $bank \
      [expr {$at_pin + $inside - $mean_time}] $at_pin $inside]
  }
  foreach sram $srams {
    foreach pin {rclk wclk} {
      puts $summary [format "%-6s SRAM %s/%s %+.1f" $corner $sram $pin \
        [expr {[clock_arrival [get_pins $sram/$pin] $corner] - $mean_time}]]
    }
  }
}
puts $summary [format "clock slew at register pins, worst corner %.1f ps" $slew]

# AREA AND CELLS
# The banks count as macros. Fill and decap cells are left out, so the figures stay comparable from stage to
# stage.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set bank_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "l1_bank"} {
    set bank_area [expr {$bank_area + $area}]
  }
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
puts $summary [format "utilization  %8.1f %% of the core, %.1f %% outside the banks" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area - $bank_area) / ($core_area - $bank_area)}]]
puts $summary [format "cells        %8d" $cells]
puts $summary [format "SLVT share   %8.1f %%" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $summary_file]
