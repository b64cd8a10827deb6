source [file join [file dirname [info script]] clock_latency.tcl]

# Evens out the branches of the clock trunk with delay buffers ahead of their tap buffers. Each branch is measured
# from the input of its tap: a region by the mean arrival of its registers, a bank by the arrival at its clock pin
# plus the tree inside it from its timing view, so that the bank's registers count like the top's own. The
# latest branch sets the target at each corner. A buffer is added while it brings its branch nearer the target at
# the worse of the two corners. The script in update brings the parasitics up to date after each round of new
# buffers. A list of branches in only limits the new buffers to them. With towards = mean, the target is the
# mean arrival of the top's registers, as the port budgets count it, in place of the latest branch. An entry of
# only may read BRANCH:PS, which aims that branch PS picoseconds after the target (before it if negative).
proc balance_clock {update {only {}} {towards latest}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global below target offset

  # Without a list every branch is balanced, at the offsets that the clock plan gives some of them.
  array unset offset
  set names {}
  if {![llength $only] && [info exists ::env(CLOCK_OFFSETS)]} {
    foreach entry $::env(CLOCK_OFFSETS) {
      lassign [split $entry :] name shift
      set offset($name) [expr {double($shift)}]
    }
  }
  foreach entry $only {
    lassign [split $entry :] name shift
    lappend names $name
    set offset($name) [expr {$shift eq "" ? 0.0 : double($shift)}]
  }
  set only $names

  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> branch]} {
      lappend branches $branch [$inst getName]
    }
  }
  foreach {branch tap} $branches {
    set bank [$block findInst $branch]
    if {$bank ne "NULL"} {
      set pin [get_pins $branch/clk]
      foreach corner $::env(CORNERS) {
        set below($branch,$corner) [expr {[clock_arrival $pin $corner] - [clock_arrival [get_pins $tap/A] $corner] + \
          [bank_latency $corner [get_property $pin slew_max_rise]]}]
      }
    } else {
      set tap_net [[[$block findInst $tap] findITerm Y] getNet]
      set pins [lmap name [clock_sinks [$tap_net getName]] { sta::find_pin $name }]
      set sinks($branch) [llength $pins]
      foreach corner $::env(CORNERS) {
        set below($branch,$corner) [expr {[mean [lmap pin $pins { clock_arrival $pin $corner }]] - \
          [clock_arrival [get_pins $tap/A] $corner]}]
      }
    }
  }

  # The trunk is kept from repair by dont_touch, which would also refuse the new buffers.
  set trunk_cells [get_cells -quiet clock_*]
  set trunk_nets [get_nets -quiet clk_*]
  unset_dont_touch $trunk_cells
  unset_dont_touch $trunk_nets

  foreach corner $::env(CORNERS) {
    if {$towards eq "mean"} {
      set total 0.0
      set count 0
      foreach {branch tap} $branches {
        if {[info exists sinks($branch)]} {
          set total [expr {$total + $sinks($branch) * [branch_latency $branch $tap $corner]}]
          incr count $sinks($branch)
        }
      }
      set target($corner) [expr {$total / $count}]
    } elseif {$towards eq "latest"} {
      set target($corner) [tcl::mathfunc::max {*}[lmap {branch tap} $branches { branch_latency $branch $tap $corner }]]
    } else {
      error "balance_clock: towards is latest or mean, not $towards"
    }
  }
  # LATE BRANCHES
  # Towards the mean, a branch that is later than its aim by more than half a delay buffer loses the delay buffer
  # next to its tap, if it has one, while that brings it nearer at the worse corner. The nets that lose or gain a
  # load are listed in ::removed_delay_nets for the caller's update to route again.
  set ::removed_delay_nets {}
  if {$towards eq "mean"} {
    set active [expr {[llength $only] ? $only : [dict keys $branches]}]
    set removed 0
    for {set round 0} {$round < 2} {incr round} {
      set changed 0
      foreach branch $active {
        set tap [dict get $branches $branch]
        set input [[$block findInst $tap] findITerm A]
        set net [$input getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match clock_delay_* [$driver getName]]} {
          continue
        }
        set back [dict create]
        foreach corner $::env(CORNERS) {
          dict set back $corner [expr {-[dict get {slow 22.0 fast 12.0} $corner]}]
        }
        if {[branch_error $branch $tap $back] >= [branch_error $branch $tap]} {
          continue
        }
        set above [[$driver findITerm A] getNet]
        $input disconnect
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $input connect $above
        lappend ::removed_delay_nets [$above getName]
        incr removed
        incr changed
      }
      if {!$changed} {
        break
      }
      uplevel #0 $update
    }
    puts "Delay buffers removed from late branches: $removed"
  }

  # A BUFx2 of LVT with its short wire adds about 22 ps at SS and 12 ps at FF; the first buffer of each branch
  # is judged by that, the others by what the first one added.
  set first_step {slow 22.0 fast 12.0}
  set delays {}
  set steps [dict create]
  set active [expr {[llength $only] ? $only : [dict keys $branches]}]
  foreach branch $active {
    if {![dict exists $branches $branch]} {
      error "balance_clock: no clock branch $branch"
    }
  }
  while {[llength $active]} {
    set next {}
    foreach branch $active {
      set tap [dict get $branches $branch]
      set now [branch_error $branch $tap]
      set step [expr {[dict exists $steps $branch] ? [dict get $steps $branch] : $first_step}]
      if {[branch_error $branch $tap $step] >= $now} {
        continue
      }
      foreach corner $::env(CORNERS) {
        dict set before $branch $corner [branch_latency $branch $tap $corner]
      }
      lassign [[$block findInst $tap] getLocation] x y
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $tap/A] \
        -buffer_name clock_delay_$branch -net_name clk_delay_$branch \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      lappend delays [get_full_name $buffer]
      lappend next $branch
    }
    if {![llength $next]} {
      break
    }
    uplevel #0 $update
    foreach branch $next {
      if {![dict exists $steps $branch]} {
        foreach corner $::env(CORNERS) {
          dict set steps $branch $corner [expr {[branch_latency $branch [dict get $branches $branch] $corner] - \
            [dict get $before $branch $corner]}]
        }
      }
    }
    set active $next
  }

  foreach {branch tap} $branches {
    puts [format "Branch %-12s %s" $branch [join [lmap corner $::env(CORNERS) {
      format "%s %+.1f ps" $corner [expr {[branch_latency $branch $tap $corner] - $target($corner)}] }] ", "]]
  }
  puts "Delay buffers added: [llength $delays]"
  set_dont_touch [get_cells clock_*]
  set_dont_touch [get_nets clk_*]
}

proc branch_latency {branch tap corner} {
  global below
  expr {[clock_arrival [get_pins $tap/A] $corner] + $below($branch,$corner)}
}

# Largest distance from the target over the corners, after an added delay per corner if one is given
proc branch_error {branch tap {step {}}} {
  global target offset
  set shift [expr {[info exists offset($branch)] ? $offset($branch) : 0.0}]
  set error 0.0
  foreach corner $::env(CORNERS) {
    set added [expr {[dict exists $step $corner] ? [dict get $step $corner] : 0.0}]
    set error [expr {max($error, abs($target($corner) + $shift - [branch_latency $branch $tap $corner] - $added))}]
  }
  return $error
}

# Registers on a clock net through buffers, without those behind clock gates
proc ungated_sinks {net_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Tap above a clock gate, through the tree's buffers
proc tap_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set above [$driver getInst]
    if {[regexp {^clock_tap_(.*)$} [$above getName] -> tap]} {
      return $tap
    }
    set net [[$above findITerm A] getNet]
  }
  return ""
}

# Evens out the clock gates of each region against the registers that its tap clocks without a gate. A gate
# whose registers come late moves up the tap's tree, and one whose registers come early gets delay buffers ahead
# of its clock pin while they bring it nearer at the worse corner, as balance_clock does for the taps. Gates of
# fewer than 16 registers are left as the tree builder made them.
proc region_arrivals {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> tap] && [$block findInst $tap] eq "NULL"} {
      set pins [lmap name [ungated_sinks [[[$inst findITerm Y] getNet] getName]] { sta::find_pin $name }]
      foreach corner $::env(CORNERS) {
        lappend arrivals $tap,$corner [mean [lmap pin $pins { clock_arrival $pin $corner }]]
      }
    }
  }
  return $arrivals
}

proc balance_gates {update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set region [region_arrivals]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set tap [tap_of $inst]
      set names [clock_sinks [[[$inst findITerm GCLK] getNet] getName]]
      if {$tap ne "" && [info exists region($tap,[lindex $::env(CORNERS) 0])] && [llength $names] >= 16} {
        lappend gates $inst $tap
        set sinks($inst) [lmap name $names { sta::find_pin $name }]
      }
    }
  }

  proc gate_error {inst tap sinks region {step {}}} {
    set error 0.0
    foreach corner $::env(CORNERS) {
      set added [expr {[dict exists $step $corner] ? [dict get $step $corner] : 0.0}]
      set arrival [mean [lmap pin $sinks { clock_arrival $pin $corner }]]
      set error [expr {max($error, abs([dict get $region $corner] - $arrival - $added))}]
    }
    return $error
  }

  unset_dont_touch [get_cells -quiet clock_*]
  unset_dont_touch [get_nets -quiet clk_*]

  # LATE GATES
  # A gate more than half a buffer late at either corner moves its clock pin one level up the tap's tree, and
  # back if that made it worse. The tap's own net is as far as a gate goes.
  set half {slow 11.0 fast 6.0}
  set lifted 0
  for {set round 0} {$round < 2} {incr round} {
    set moves {}
    foreach {inst tap} $gates {
      set late 0
      set error 0.0
      foreach corner $::env(CORNERS) {
        set offset [expr {[mean [lmap pin $sinks($inst) { clock_arrival $pin $corner }]] - $region($tap,$corner)}]
        set error [expr {max($error, abs($offset))}]
        if {$offset > [dict get $half $corner]} {
          set late 1
        }
      }
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
      if {!$late || [string match clock_tap_* [$driver getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect [[$driver findITerm A] getNet]
      lappend ::removed_delay_nets [$net getName] [[[$driver findITerm A] getNet] getName]
      lappend moves $inst $net $error
    }
    if {![llength $moves]} {
      break
    }
    uplevel #0 $update
    set undone 0
    foreach {inst net error} $moves {
      set tap [dict get $gates $inst]
      set now 0.0
      foreach corner $::env(CORNERS) {
        set now [expr {max($now, abs([mean [lmap pin $sinks($inst) { clock_arrival $pin $corner }]] - \
          $region($tap,$corner)))}]
      }
      if {$now >= $error} {
        lappend ::removed_delay_nets [[[$inst findITerm CLK] getNet] getName] [$net getName]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $net
        incr undone
      } else {
        incr lifted
      }
    }
    if {$undone} {
      uplevel #0 $update
    }
  }
  puts "Clock gates moved up their tap's tree: $lifted"
  array set region [region_arrivals]

  # Two rounds at most: a gate that two buffers do not bring near its region has a tree of its own to mend.
  set step {slow 22.0 fast 12.0}
  set added 0
  set late 0
  set active $gates
  for {set round 0} {$round < 2 && [llength $active]} {incr round} {
    set next {}
    foreach {inst tap} $active {
      set targets [dict create]
      foreach corner $::env(CORNERS) {
        dict set targets $corner $region($tap,$corner)
      }
      set now [gate_error $inst $tap $sinks($inst) $targets]
      if {[gate_error $inst $tap $sinks($inst) $targets $step] >= $now} {
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name clock_gate_delay -net_name clk_gate_delay \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
      lappend next $inst $tap
    }
    if {![llength $next]} {
      break
    }
    uplevel #0 $update
    set active $next
  }
  foreach {inst tap} $gates {
    foreach corner $::env(CORNERS) {
      if {[mean [lmap pin $sinks($inst) { clock_arrival $pin $corner }]] - $region($tap,$corner) > \
        [dict get $half $corner]} {
        incr late
        break
      }
    }
  }
  puts "Clock gate delay buffers added: $added, gates still over half a buffer late: $late"
  set_dont_touch [get_cells clock_*]
  set_dont_touch [get_nets clk_*]
}
