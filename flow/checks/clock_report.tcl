proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

proc line {text} {
  puts $::summary $text
  puts $text
}

# Latency of a register clock pin, midway between its early and late rising arrival
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# INPUTS
foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE CORNER LIMIT SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set rc [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : ""}]
if {$spef eq "" && $rc eq ""} {
  fail "neither SPEF_FILE nor RC_FILE is set"
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SDC_FILE) $spef $rc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set excluded [expr {[info exists ::env(EXCLUDE_PORTS)] ? $::env(EXCLUDE_PORTS) : ""}]

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

if {$spef ne ""} {
  read_spef $spef
  set source "parasitics of [file tail $spef]"
} else {
  source $rc
  estimate_parasitics -placement
  set source "ESTIMATE of parasitics from placement"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $::env(SUMMARY) w]
line "clock report of [$block getName] at $::env(CORNER) with $source, times in ps"

# UTILIZATION
# Fill and decap cells are left out, so the figure stays that of the placement.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
line [format "utilization %.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Clock tree delay inside a hardened block from its timing view: the mean of its shortest and longest clock tree
# path at the given slew on its clock pin, or nothing where the view gives none
proc block_latency {master slew} {
  foreach lib $::env(LIB_FILES) {
    if {[file tail $lib] ne "" && [string match "${master}_*.lib" [file tail $lib]]} {
      set text [exec cat $lib]
      set clock_pin [string first {pin("clk")} $text]
      set total 0.0
      foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $clock_pin]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
          fail "no $kind in [file tail $lib]"
        }
        set table [string first "lu_table_template($template)" $text]
        regexp -start $table {index_1\("([^"]*)"\)} $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set last [expr {[llength $index] - 1}]
        for {set i 0} {$i < $last - 1 && [lindex $index $i+1] < $slew} {incr i} {}
        lassign [list [lindex $index $i] [lindex $index $i+1] [lindex $values $i] [lindex $values $i+1]] x0 x1 y0 y1
        set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
      }
      return [expr {$total / 2}]
    }
  }
  return ""
}

# CLOCK TREES
# A hardened block's registers count at the arrival on its clock pin plus the tree inside it from its view.
set registers {}
set blocks {}
line ""
line [format "%-8s %8s %8s %8s %8s %8s" clock sinks minimum mean maximum skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} {
      set inside [block_latency [$master getName] [get_property $pin slew_max_rise]]
      if {$inside ne ""} {
        lappend blocks [list $name [get_full_name $inst] [latency $pin] $inside]
        continue
      }
      lappend macros [format "%-8s %8s %8.1f  macro pin %s" "" "" [latency $pin] [get_full_name $pin]]
      continue
    }
    set time [latency $pin]
    dict set registers [get_full_name $inst] [list $name $time]
    dict set db_insts [get_full_name $inst] [sta::sta_to_db_inst $inst]
    lappend times $time
  }
  if {![llength $times]} {
    fail "clock $name reaches no register"
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $name $mean
  line [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $minimum $mean $maximum \
    [expr {$maximum - $minimum}]]
  foreach macro $macros {
    line $macro
  }
  foreach block $blocks {
    lassign $block clock_name inst pin_time inside
    if {$clock_name eq $name} {
      line [format "%-8s %8s %8.1f  block %s registers: clock pin %.1f, tree inside %.1f, %+.1f from the mean" "" "" \
        [expr {$pin_time + $inside}] $inst $pin_time $inside [expr {$pin_time + $inside - $mean}]]
    }
  }
}

# REGIONS
# Each register of the top counts in the region of the trunk tap that it hangs on, through buffers and clock gates.
# A region's planned offset from the mean arrival comes from REGION_PLAN (REGION:PS); its registers are to lie
# within REGION_LIMIT of the mean plus that offset.
proc tap_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> tap]} {
      return $tap
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set plan [dict create]
if {[info exists ::env(REGION_PLAN)]} {
  foreach entry $::env(REGION_PLAN) {
    lassign [split $entry :] region shift
    dict set plan $region $shift
  }
}
set regions [dict create]
dict for {inst entry} $registers {
  lassign $entry name time
  if {$name ne "clk"} {
    continue
  }
  set tap [tap_of [[dict get $db_insts $inst] findITerm CLK]]
  if {$tap ne "" && [[ord::get_db_block] findInst $tap] eq "NULL"} {
    dict lappend regions $tap $time
  }
}
if {[dict size $regions] && [dict exists $means clk]} {
  set mean [dict get $means clk]
  set limit [expr {[info exists ::env(REGION_LIMIT)] ? $::env(REGION_LIMIT) : 20}]
  line ""
  line [format "%-12s %8s %8s %8s %8s %8s %8s %8s  %s" region registers planned mean minimum maximum "mean off" \
    "worst off" "within $limit ps of the plan"]
  foreach region [lsort [dict keys $regions]] {
    set times [dict get $regions $region]
    set planned [expr {[dict exists $plan $region] ? double([dict get $plan $region]) : 0.0}]
    set aim [expr {$mean + $planned}]
    set region_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set worst [expr {max(abs($minimum - $aim), abs($maximum - $aim))}]
    line [format "%-12s %8d %+8.1f %8.1f %8.1f %8.1f %+8.1f %8.1f  %s" $region [llength $times] $planned \
      $region_mean $minimum $maximum [expr {$region_mean - $aim}] $worst \
      [expr {abs($region_mean - $aim) <= $limit ? "mean yes" : "mean NO"}][expr {$worst <= $limit ? ", all yes" : ", all no"}]]
  }
  foreach entry $blocks {
    lassign $entry clock_name inst pin_time inside
    if {$clock_name eq "clk"} {
      line [format "%-12s %8s %+8.1f %8.1f %8s %8s %+8.1f" $inst block 0.0 [expr {$pin_time + $inside}] "" "" \
        [expr {$pin_time + $inside - $mean}]]
    }
  }
}

# SRAM CLOCK PINS
# The SRAMs' clock pins form a region of their own, aimed at the mean arrival of clk (SRAM_PLAN in ps moves the
# aim), each with the cells between it and the register tree: its buffer and its clock gate.
proc branch_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells "[string map {\\ ""} [$inst getName]] ($master)"
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    lappend cells "[string map {\\ ""} [$inst getName]] ($master)"
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

if {[dict exists $means clk]} {
  set mean [dict get $means clk]
  set planned [expr {[info exists ::env(SRAM_PLAN)] && $::env(SRAM_PLAN) ne "" ? double($::env(SRAM_PLAN)) : 0.0}]
  set limit [expr {[info exists ::env(REGION_LIMIT)] ? $::env(REGION_LIMIT) : 20}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [block_latency [$master getName] 0.0] ne ""} {
      continue
    }
    foreach name {clk rclk wclk} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm [sta::find_pin [string map {\\ ""} "[$inst getName]/$name"]]
      }
    }
  }
  if {[llength $pins]} {
    set times [lmap {iterm pin} $pins { latency $pin }]
    set aim [expr {$mean + $planned}]
    set region_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set worst [expr {max(abs($minimum - $aim), abs($maximum - $aim))}]
    line ""
    line [format "%-12s %8s %8s %8s %8s %8s %8s %8s  %s" region pins planned mean minimum maximum "mean off" \
      "worst off" "within $limit ps of the plan"]
    line [format "%-12s %8d %+8.1f %8.1f %8.1f %8.1f %+8.1f %8.1f  %s" sram_clocks [llength $times] $planned \
      $region_mean $minimum $maximum [expr {$region_mean - $aim}] $worst \
      [expr {abs($region_mean - $aim) <= $limit ? "mean yes" : "mean NO"}][expr {$worst <= $limit ? ", all yes" : ", all no"}]]
    foreach {iterm pin} $pins {
      line [format "  %-44s %8.1f %+8.1f  %s" [get_full_name $pin] [latency $pin] [expr {[latency $pin] - $aim}] \
        [join [branch_cells $iterm] " < "]]
    }
  }
}

# PORT REGISTERS
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $excluded} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni $excluded} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [get_full_name [$pin instance]]
  if {[dict exists $registers $inst]} {
    dict set port_registers $inst [dict get $registers $inst]
  }
}
if {![dict size $port_registers]} {
  fail "no register on a port path"
}

line ""
line [format "%-8s %10s %12s  %s" clock registers "worst off" register]
set worst 0.0
foreach clock [dict keys $means] {
  set count 0
  set off -1.0
  dict for {inst entry} $port_registers {
    lassign $entry name time
    if {$name ne $clock} {
      continue
    }
    incr count
    set gap [expr {$time - [dict get $means $clock]}]
    if {abs($gap) > $off} {
      set off [expr {abs($gap)}]
      set farthest [format "%s (%+.1f)" $inst $gap]
    }
  }
  if {$count} {
    line [format "%-8s %10d %12.1f  %s" $clock $count $off $farthest]
    set worst [expr {max($worst, $off)}]
  }
}

# RESULT
line ""
if {$worst > $::env(LIMIT)} {
  line [format "FAIL clock report: a port register is %.1f ps from the mean arrival, limit %s ps" $worst $::env(LIMIT)]
  close $summary
  exit 1
}
line [format "PASS clock report: port registers within %.1f ps of the mean arrival, limit %s ps" $worst $::env(LIMIT)]
close $summary
exit 0
