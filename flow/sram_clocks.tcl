# SRAM CLOCK PINS
# Every clock pin of an SRAM (a macro other than the bank) as a list of instance and pin names
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "l1_bank"} {
      continue
    }
    foreach name {clk rclk wclk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [$inst getName] $name
      }
    }
  }
  if {![llength $pins]} {
    error "no SRAM clock pin in [[ord::get_db_block] getName]"
  }
  return $pins
}

# First cell above a net that is not a buffer or an inverter, or NULL at a port or an undriven net
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# GATES OFF THE CLOCK
# Before the tree is built, the gate in front of each SRAM clock pin comes off the clock, so that the tree builder
# neither balances the SRAM nor builds a tree behind the gate. The gates join the register tree afterwards.
proc sram_gates_off_clock {} {
  set block [ord::get_db_block]
  set ::sram_gates {}
  foreach {name pin} [sram_clock_pins] {
    set net [[$block findInst $name] findITerm $pin]
    set net [$net getNet]
    set gate [expr {$net eq "NULL" ? "NULL" : [clock_source $net]}]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "SRAM clock pin $name/$pin is not behind a clock gate"
    }
    if {[[[$gate findITerm GCLK] getNet] getName] ne [$net getName]} {
      error "SRAM clock pin $name/$pin is behind buffers already"
    }
    [$gate findITerm CLK] disconnect
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    lappend ::sram_gates $name $pin [$gate getName]
  }
  puts "SRAM clock gates taken off the clock: [expr {[llength $::sram_gates] / 3}]"
}

# SRAM BUFFER
# The gate cannot drive the SRAM's 25 fF pin within its transition limit, so a BUFx12f stands between them.
proc sram_gate_buffer {name pin gate index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "sram_clock_buffer_$index"]
  [$buffer findITerm A] connect [[[$block findInst $gate] findITerm GCLK] getNet]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  return $buffer
}

# Gate placed beside its buffer, on the side away from the SRAM, and legalized later
proc sram_gate_beside {gate buffer outward} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  lassign [$buffer getLocation] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {$outward > 0 ? $x + [[$buffer getMaster] getWidth] : $x - $width}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Rising arrival at a pin in one scene, midway between early and late
proc sram_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $scene: $text"
  }
  expr {($early + $late) / 2}
}

# JOIN THE REGISTER TREE
# Each gate joins the tree at the input net of the leaf buffer nearest its SRAM or up to three levels above it,
# whichever brings the SRAM pin nearest to the mean arrival of that leaf's registers at the worse corner. The gate
# and buffer take about 63 ps at SS, some 40 more than the buffer alone that fed the pin before, so the gate
# usually sits a level or two above the leaf. entries holds name, pin, gate and leaf for each SRAM pin; update
# brings the parasitics up to date; delay_limit is in ps.
proc sram_gates_join {entries update {delay_limit ""}} {
  set block [ord::get_db_block]
  set scenes $::env(CORNERS)
  foreach {name pin gate leaf} $entries {
    set chain {}
    set net [[$leaf findITerm A] getNet]
    while {$net ne "NULL" && [llength $chain] < 4} {
      lappend chain $net
      if {[string match clk_* [$net getName]]} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set candidates($gate) $chain
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {![llength $sinks]} {
      error "leaf [$leaf getName] beside $name/$pin clocks no register"
    }
    set registers($gate) $sinks
  }

  for {set level 0} {$level < 4} {incr level} {
    foreach {name pin gate leaf} $entries {
      set chain $candidates($gate)
      set iterm [[$block findInst $gate] findITerm CLK]
      $iterm disconnect
      $iterm connect [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
    }
    uplevel #0 $update
    foreach {name pin gate leaf} $entries {
      set error 0.0
      set offsets {}
      foreach scene $scenes {
        set times [lmap sink $registers($gate) { sram_arrival $sink $scene }]
        set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {[sram_arrival [sta::find_pin [string map {\\ ""} $name/$pin]] $scene] - $aim}]
        lappend offsets $scene [format %+.1f $offset]
        set error [expr {max($error, abs($offset))}]
      }
      if {![info exists best($gate)] || $error < [lindex $best($gate) 1]} {
        set best($gate) [list $level $error $offsets]
      }
    }
  }

  foreach {name pin gate leaf} $entries {
    lassign $best($gate) level error offsets
    set chain $candidates($gate)
    set net [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
    set iterm [[$block findInst $gate] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  uplevel #0 $update

  # DELAY BUFFER
  # Given a delay limit, a gate whose SRAM is further off than that gets a BUFx2 (about 22 ps at SS) ahead of its
  # clock pin, from the net chosen or the one above it, where that brings the SRAM nearer. The top's shallow west
  # block tree left one ROB SRAM 21 ps late on the nearest net. The bank passes no limit: there such buffers put
  # the SRAMs within 6 ps on the placement's estimates, but no nearer than without them once routed, and they
  # left its global route three tracks into the reserve.
  set index 0
  foreach {name pin gate leaf} $entries {
    lassign $best($gate) level error offsets
    set chain $candidates($gate)
    if {$delay_limit eq "" || $error <= $delay_limit} {
      continue
    }
    set inst [$block findInst $gate]
    set iterm [$inst findITerm CLK]
    set chosen [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "sram_gate_delay_$index"]
    set delayed [odb::dbNet_create $block "sram_gate_clock_$index"]
    $delayed setSigType CLOCK
    [$buffer findITerm Y] connect $delayed
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $delayed
    set kept ""
    foreach step {0 1} {
      set above [lindex $chain [expr {min($level + $step, [llength $chain] - 1)}]]
      [$buffer findITerm A] connect $above
      detailed_placement
      uplevel #0 $update
      set now 0.0
      set now_offsets {}
      foreach scene $scenes {
        set times [lmap sink $registers($gate) { sram_arrival $sink $scene }]
        set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {[sram_arrival [sta::find_pin [string map {\\ ""} $name/$pin]] $scene] - $aim}]
        lappend now_offsets $scene [format %+.1f $offset]
        set now [expr {max($now, abs($offset))}]
      }
      if {$now < $error} {
        set error $now
        set offsets $now_offsets
        set kept $above
        set best($gate) [list [expr {min($level + $step, [llength $chain] - 1)}] $error $offsets]
      }
      [$buffer findITerm A] disconnect
    }
    if {$kept eq ""} {
      $iterm disconnect
      $iterm connect $chosen
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
    } else {
      [$buffer findITerm A] connect $kept
      incr index
    }
    detailed_placement
    uplevel #0 $update
  }

  if {$index} {
    set_dont_touch [get_cells sram_gate_delay_*]
  }
  foreach {name pin gate leaf} $entries {
    lassign $best($gate) level error offsets
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set through [expr {$driver ne "NULL" && [string match sram_gate_delay_* [[$driver getInst] getName]] ? \
      " through [[$driver getInst] getName]" : ""}]
    puts [format "SRAM %s/%s: gate %s%s, %d levels above leaf %s, off its registers %s" $name $pin $gate \
      $through $level [$leaf getName] $offsets]
  }
}

# CHECK
# Every SRAM clock pin must hang behind a clock gate through buffers only, every gate in front of an SRAM must be
# clocked, and no clock gate may be left without a load. Returns the faults found.
proc sram_clock_faults {} {
  set block [ord::get_db_block]
  set faults {}
  set gates {}
  foreach {name pin} [sram_clock_pins] {
    set net [[$block findInst $name] findITerm $pin]
    set net [$net getNet]
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is unconnected"
      continue
    }
    set gate [clock_source $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      lappend faults "$name/$pin is on an ungated net ([$net getName])"
      continue
    }
    lappend gates [$gate getName]
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_source $clock] ne "NULL" && [string match ICG* [[[clock_source $clock] getMaster] getName]]} {
      lappend faults "gate [$gate getName] of $name/$pin is not on the register tree"
    } elseif {[$clock getFirstOutput] eq "NULL" && [$clock getBTerms] eq ""} {
      lappend faults "gate [$gate getName] of $name/$pin has an undriven clock"
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {!$loads} {
      lappend faults "clock gate [$inst getName] is unloaded"
    }
  }
  return $faults
}

proc check_sram_clocks {} {
  set faults [sram_clock_faults]
  if {[llength $faults]} {
    foreach fault $faults {
      puts "SRAM clock fault: $fault"
    }
    error "[llength $faults] SRAM clock faults"
  }
  puts "SRAM clock pins behind their gates: [expr {[llength [sram_clock_pins]] / 2}]"
}
