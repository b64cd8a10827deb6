set top [lindex $argv 0]
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Every register of the RTL keeps its name and its polarity, so that the checks against the RTL can follow it.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis aims 100 ps inside the core clock, because scan flops, OCV, the clock tree and wires take about that
# much after the floorplan, and synthesis otherwise spends all the slack it has on area.
set_clock_uncertainty -setup [expr {27 + 100}] [get_clocks clk]

# BUILD
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
write_netlist $out/$top.v
