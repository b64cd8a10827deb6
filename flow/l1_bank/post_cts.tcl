set block [ord::get_db_block]

# REGISTER TREE
# Leaf buffers of the ungated tree, found from the clock pin through the tree's buffers
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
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
  error "the clock tree has no ungated leaf buffer"
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own, fed from the net that feeds the leaf buffer nearest to its clock pin, so
# that it is clocked with the registers around it. On a leaf net itself its 25 fF pin slowed that leaf's edges
# to 140 ps, and behind a BUFx4 like the leaf's it was clocked 30 ps after the mean at SS. Behind a BUFx12f it
# comes within 7 ps of the mean. Only leaves in the channel that the pin faces count: a leaf beyond an SRAM is
# near only as the crow flies, and its wire round the SRAM through the band below clocked SRAM 2 11 ps late.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set index 0
foreach name $::sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  if {$outward > 0} {
    set channel_left [$box xMax]
    set channel_right [$core xMax]
    foreach other $::sram_clocks {
      set other_left [[[$block findInst $other] getBBox] xMin]
      if {$other_left >= $channel_left} {
        set channel_right [expr {min($channel_right, $other_left)}]
      }
    }
  } else {
    set channel_left [$core xMin]
    set channel_right [$box xMin]
    foreach other $::sram_clocks {
      set other_right [[[$block findInst $other] getBBox] xMax]
      if {$other_right <= $channel_right} {
        set channel_left [expr {max($channel_left, $other_right)}]
      }
    }
  }
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if {$x < $channel_left || $x > $channel_right} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $leaf
      set shortest $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of the clock tree in the channel that $name faces"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Placed 3 um out from the pin, on the side of the SRAM that the pin faces; legalized below
  $buffer setLocation [expr {$pin_x + $outward * 3 * $dbu}] [expr {$pin_y - $dbu}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside %s" $name [$nearest getName]]
  incr index
}
detailed_placement
set_dont_touch [get_cells sram_clock_buffer_*]

# CONSTRAINTS AFTER THE TREE
# Sourced once more with the tree built, so that the port delays count from the register nearest the mean
# arrival. A port delay with a reference pin cannot be replaced, so this happens once in a session.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# REPORTS
set stage cts
source [file join [file dirname [info script]] report_timing.tcl]
