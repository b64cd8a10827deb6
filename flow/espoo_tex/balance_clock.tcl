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

  array unset offset
  set names {}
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
