proc fail {message} {
  puts "FAIL SRAM clocks: $message"
  exit 1
}

# INPUTS
foreach name {LEF_FILES DEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] .. sram_clocks.tcl]
set block [ord::get_db_block]

# BAD CASES
# BREAK=ungated hangs the first SRAM pin on the net that clocks its gate, BREAK=unloaded takes the first SRAM
# buffer off its gate.
set break [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
lassign [sram_clock_pins] name pin
set iterm [[$block findInst $name] findITerm $pin]
set gate [clock_source [$iterm getNet]]
switch $break {
  "" {}
  ungated {
    set clock [[$gate findITerm CLK] getNet]
    $iterm disconnect
    $iterm connect $clock
    puts "bad case: $name/$pin moved onto [$clock getName]"
  }
  unloaded {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
    puts "bad case: [$buffer getName] taken off [$gate getName]"
  }
  default {
    fail "unknown BREAK $break"
  }
}

# CHECK
if {[catch {set faults [sram_clock_faults]} message]} {
  fail $message
}
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults in [$block getName]"
}
set count [expr {[llength [sram_clock_pins]] / 2}]
puts "PASS SRAM clocks: $count SRAM clock pins of [$block getName] behind their gates, no gate unloaded"
