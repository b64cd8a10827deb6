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

# SRAM CLOCK BUFFER PLACES
# Each SRAM clock buffer draws about 20 uW at TT, the most of any cell, and stands in a channel between SRAMs
# where only some strap pairs land on the rows: in the channel between SRAMs 2 and 3 one VSS strap falls
# 0.03 um outside the rows, so its rails had a single via stack, and both buffers on one rail put the bank's
# worst drop (0.50% on VSS) there. Each buffer is therefore fixed over a strap pair whose VDD and VSS straps
# both cross its row, in a row that shares no rail with another SRAM clock buffer.
set ::sram_clock_rails {}

proc supply_straps {block net layer} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $straps]
}

proc sram_buffer_place {buffer x y channel_left channel_right} {
  set block [ord::get_db_block]
  set width [[$buffer getMaster] getWidth]
  set vss [supply_straps $block VSS M5]
  set vdd [supply_straps $block VDD M5]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      lappend fixed [$inst getBBox]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $channel_left || [$box xMin] > $channel_right} {
      continue
    }
    if {[$box yMin] in $::sram_clock_rails || [$box yMax] in $::sram_clock_rails} {
      continue
    }
    set site [[$row getSite] getWidth]
    foreach strap $vss {
      # The pair's VDD strap stands beside the VSS one, and both must lie on the row with room for the cell.
      set partner ""
      foreach other $vdd {
        if {abs($other - $strap) < 500} {
          set partner $other
        }
      }
      if {$partner eq "" || min($strap, $partner) < [$box xMin] + 200 || max($strap, $partner) > [$box xMax] - 200} {
        continue
      }
      set centre [expr {($strap + $partner) / 2}]
      set x0 [expr {[$box xMin] + round(($centre - $width / 2 - [$box xMin]) / double($site)) * $site}]
      set x0 [expr {max([$box xMin], min($x0, [$box xMax] - $width))}]
      set x1 [expr {$x0 + $width}]
      set clear 1
      foreach other $fixed {
        if {$x0 < [$other xMax] && $x1 > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($x0 + $width / 2 - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x0 [$box yMin] [$box yMax] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "no row with a strap pair in the channel of [$buffer getName]"
  }
  lassign $best distance x0 row_bottom row_top orient
  $buffer setOrient $orient
  $buffer setLocation $x0 $row_bottom
  $buffer setPlacementStatus FIRM
  lappend ::sram_clock_rails $row_bottom $row_top
}

# SRAM CLOCK PINS
# Each SRAM's gate drives a BUFx12f of its own beside the pin, and joins the tree near the leaf buffer nearest to
# the pin, so that the SRAM is clocked with the registers around it. On a leaf net itself the 25 fF pin slowed
# that leaf's edges to 140 ps. Only leaves in the channel that the pin faces count: a leaf beyond an SRAM is near
# only as the crow flies, and its wire round the SRAM through the band below clocked SRAM 2 11 ps late.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams [lsort -unique [lmap {name pin gate} $::sram_gates { set name }]]
set entries {}
set index 0
foreach {name pin gate} $::sram_gates {
  set sram [$block findInst $name]
  lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  if {$outward > 0} {
    set channel_left [$box xMax]
    set channel_right [$core xMax]
    foreach other $srams {
      set other_left [[[$block findInst $other] getBBox] xMin]
      if {$other_left >= $channel_left} {
        set channel_right [expr {min($channel_right, $other_left)}]
      }
    }
  } else {
    set channel_left [$core xMin]
    set channel_right [$box xMin]
    foreach other $srams {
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
  set buffer [sram_gate_buffer $name $pin $gate $index]
  sram_buffer_place $buffer [expr {$pin_x + $outward * 3 * $dbu}] [expr {$pin_y - $dbu}] $channel_left $channel_right
  sram_gate_beside $gate $buffer $outward
  lappend entries $name $pin $gate $nearest
  incr index
}
detailed_placement
set_dont_touch [get_cells sram_clock_buffer_*]
estimate_parasitics -placement
sram_gates_join $entries {estimate_parasitics -placement}
set_dont_touch [get_nets sram_clock_*]
check_sram_clocks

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
check_sram_clocks

# REPORTS
set stage cts
source [file join [file dirname [info script]] report_timing.tcl]
