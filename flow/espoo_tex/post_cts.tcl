source [file join [file dirname [info script]] balance_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE OF THE WEST BLOCK
# Leaf buffers of its ungated tree, found from the tap through the tree's buffers
set leaves {}
set nets [list [$block findNet clk_tap_west_block]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  error "the west block's clock tree has no ungated leaf buffer"
}

# SRAM CLOCK PINS
# Each ROB SRAM clock pin gets its gate's BUFx12f beside it, and the gate joins the west block's tree near the
# leaf buffer nearest to the pin, so that the SRAM is clocked with the registers around it.
set entries {}
set index 0
foreach {name pin gate} $::sram_gates {
  set sram [$block findInst $name]
  lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $leaf
      set shortest $distance
    }
  }
  set buffer [sram_gate_buffer $name $pin $gate $index]

  # Placed 3 um out from the pin, on the side of the SRAM that it faces; legalized below
  set box [$sram getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $outward * 3 * $dbu}] [expr {$pin_y - $dbu}]
  $buffer setPlacementStatus PLACED
  sram_gate_beside $gate $buffer $outward
  lappend entries $name $pin $gate $nearest
  incr index
}
detailed_placement
estimate_parasitics -placement
sram_gates_join $entries {estimate_parasitics -placement} 12.0
check_sram_clocks

# BALANCE
# The trunk's branches are evened out on the placement's wire estimates, and again at global route.
balance_clock {estimate_parasitics -placement}
balance_gates {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# TRUNK KEPT
set_dont_touch [get_cells [concat $::clock_trunk sram_clock_buffer_*]]
set_dont_touch [get_nets clk_*]

# CONSTRAINTS AFTER THE TREE
# Sourced once more with the tree built, so that the port delays count from the register nearest the mean
# arrival. A port delay with a reference pin cannot be replaced, so this happens once in a session.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow constraints give rst_n an input delay only for the placement's check of untimed endpoints. Behind the
# tree that delay carries the mean clock latency, which the reset's bound leaves out, so every reset path would
# miss by it. It is taken off again, and the bound alone times the reset, as in sign-off's functional mode.
unset_input_delay -clock clk [get_ports rst_n]
source [file join [file dirname [info script]] scan_enable.tcl]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
check_sram_clocks

# REPORTS
set stage cts
source [file join [file dirname [info script]] report_timing.tcl]
