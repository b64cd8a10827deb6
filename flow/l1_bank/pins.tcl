set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  dict set left $name [$box xMin]
  dict set right $name [$box xMax]
}

# PIN SLOTS
# Pins go on every second track of the pin layer along the south edge, clear of the supply straps on that layer.
set clearance [expr {round(0.072 * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set slots {}
set last -1000000
foreach x $tracks {
  if {$x - $last < 2 * $pitch} {
    continue
  }
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend slots $x
    set last $x
  }
}

# SLICE PINS
# All pins lie on the south edge, which faces the spine. The 64-bit slice of the fill bus and that of the return
# bus that belong to one SRAM stand in bit order below the SRAM and the near half of the channel that its pins
# face, in the middle of that stretch.
foreach {west east} $srams {
  set middle [expr {([dict get $right $west] + [dict get $left $east]) / 2}]
  dict set span $west [list [dict get $left $west] $middle]
  dict set span $east [list $middle [dict get $right $east]]
}
set used {}
set slice 0
foreach name $srams {
  lassign [dict get $span $name] begin end
  set here [lmap x $slots { expr {$x >= $begin && $x <= $end ? $x : [continue]} }]
  set first [expr {([llength $here] - 128) / 2}]
  if {$first < 0} {
    error "the south edge below $name has [llength $here] pin slots for 128 pins"
  }
  set pins {}
  foreach bus {fill_data rsp_data} {
    for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  }
  foreach pin $pins x [lrange $here $first [expr {$first + 127}]] {
    place_pin -pin_name $pin -layer [$layer getName] -location [list [expr {$x / double($dbu)}] 0] \
      -force_to_die_boundary
    lappend used $x
  }
  incr slice
}

# The flow sources this file inside a procedure, so the slots are passed by name.
proc place_near {pin x slots_name used_name layer dbu} {
  upvar 1 $slots_name slots $used_name used
  set best ""
  foreach slot $slots {
    if {$slot ni $used && ($best eq "" || abs($slot - $x) < abs($best - $x))} {
      set best $slot
    }
  }
  place_pin -pin_name $pin -layer [$layer getName] -location [list [expr {$best / double($dbu)}] 0] \
    -force_to_die_boundary
  lappend used $best
}

# CLOCK AND SCAN
# The bank's single clock pin is at the middle of its spine edge, where the top's trunk ends in a tap. Chain 0
# runs through the west half of the bank from the west end to the middle, chain 1 through the east half from the
# middle to the east end, so each scan pin stands where its chain begins or ends, 1 um clear of the corners.
set middle [expr {[[$block getDieArea] dx] / 2}]
set corner [expr {round(1.0 * $dbu)}]
place_near clk $middle slots used $layer $dbu
place_near "scan_out\[0\]" $middle slots used $layer $dbu
place_near "scan_in\[1\]" $middle slots used $layer $dbu
place_near "scan_in\[0\]" $corner slots used $layer $dbu
place_near "scan_out\[1\]" [expr {[[$block getDieArea] dx] - $corner}] slots used $layer $dbu

# CONTROL PINS
# Requests, releases, fill control, return control, misses, counters, reset and scan enable lie between the two
# pairs, below the bank's control logic, where the router places them.
set control {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(fill_data|rsp_data|scan_in|scan_out)\[} $name] ||
      $name eq "clk"} {
    continue
  }
  lappend control $name
}
set begin [expr {[dict get $right [lindex $srams 1]] / double($dbu)}]
set end [expr {[dict get $left [lindex $srams 2]] / double($dbu)}]
set_io_pin_constraint -region bottom:[format %.3f $begin]-[format %.3f $end] -pin_names $control

