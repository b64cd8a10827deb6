proc fail {message} {
  puts "FAIL bus report: $message"
  exit 1
}

proc line {text} {
  puts $::summary $text
  puts $text
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc station_of {name} {
  if {[regexp {^(u_\w+_station_\w+)\.} $name -> station]} {
    return $station
  }
  return ""
}

# INPUTS
foreach name {CORNER LIB_FILES TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE TOP_DEF SYNTH_NETLIST SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) \
  $::env(SDC_FILE) $::env(TOP_DEF) $::env(SYNTH_NETLIST)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design espoo_tex
set banks [names [get_cells * -filter "ref_name == l1_bank"]]
if {[llength $banks] != 4} {
  fail "expected 4 l1_bank instances, found [llength $banks]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SUMMARY
set summary [open $::env(SUMMARY) w]
set period [get_property [get_clocks clk] period]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set uncertainty 27.0 ;# setup uncertainty of the constraints
set mean [mean_clock_arrival clk]
line "bus report of espoo_tex at $corner, flat timing with [file tail $::env(TOP_SPEF)] and [file tail $::env(BANK_SPEF)]"
line "constraints [file tail $::env(SDC_FILE)], $check slack in ps"
with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  line "drivers without parasitics: $unannotated"
}
line [format "mean clk arrival: %.1f ps" $mean]

# PORT GROUPS
# Each group is a list of bank pins, with the direction seen from the bank.
set groups {
  request    input  {dsp_valid dsp_tag* dsp_set* dsp_sector* dsp_half dsp_rob* dsp_install dsp_entry*}
  grant      input  {dsp_grant}
  release    input  {rel_*}
  invalidate input  {inv_valid}
  fill       input  {fill_*}
  mreq_credit input {mreq_credit}
  dsp_credit output {dsp_credit}
  return     output {rsp_valid rsp_data* rsp_rob* rsp_half rsp_install rsp_entry* rsp_way*}
  miss       output {mreq_valid mreq_tag* mreq_set* mreq_way*}
  want       output {rsp_want}
  count      output {cnt_hit cnt_miss}
}

# CELLS OF SYNTHESIS
set synthesized {}
set file [open $::env(SYNTH_NETLIST)]
foreach {- name} [regexp -all -line -inline {^\s*[A-Za-z]\w*_ASAP7_75t_\w+\s+\\?(\S+)} [read $file]] {
  dict set synthesized $name 1
}
close $file

proc is_repeater {cell} {
  set name [get_full_name $cell]
  if {[regexp {^(rebuffer|split|wire)} $name]} {
    return 1
  }
  set master [get_property $cell ref_name]
  expr {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![dict exists $::synthesized $name]}
}

# Path ends over the group's pins, one per endpoint.
proc group_paths {pins} {
  find_timing_paths -through $pins -path_delay $::delay -group_path_count [expr {4 * [llength $pins] + 8}] \
    -endpoint_path_count 1 -sort_by_slack
}

# The arrival where the path crosses the bank boundary. The timer has no point at a hierarchical pin, so the net
# that crosses it is counted with the top: an input is taken at the first pin inside the bank, an output at the
# last one.
proc boundary_arrival {end bank direction} {
  set previous ""
  foreach point [get_property $end points] {
    set inside [string match "$bank/*" [get_full_name [get_property $point pin]]]
    set arrival [get_property $point arrival]
    if {$direction eq "input" && $inside} {
      return $arrival
    }
    if {$direction eq "output" && !$inside && $previous ne ""} {
      return $previous
    }
    set previous [expr {$inside ? $arrival : ""}]
  }
  return ""
}

# BUS CONES
set wanted {}
set results {}
foreach bank $banks {
  foreach {group direction patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]
    set width [llength $pins]
    if {$direction eq "input"} {
      set cone [get_fanin -to $pins -flat]
      set net_pins [lsearch -all -inline -exact -index 1 [lmap pin $cone { list $pin [get_property $pin direction] }] output]
    } else {
      set cone [get_fanout -from $pins -flat]
      set net_pins [lsearch -all -inline -exact -index 1 [lmap pin $cone { list $pin [get_property $pin direction] }] input]
    }
    set nets {}
    foreach item $net_pins {
      set pin [lindex $item 0]
      if {[string match "$bank/*" [get_full_name $pin]]} continue
      foreach net [get_nets -quiet -of_objects $pin] {
        set name [get_full_name $net]
        lappend nets $name
        dict set wanted $name 1
      }
    }
    set stations {}
    set repeaters {}
    set held 0
    set cells [expr {$direction eq "input" ? [get_fanin -to $pins -flat -only_cells] : [get_fanout -from $pins -flat -only_cells]}]
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[string match "$bank/*" $name]} continue
      set station [station_of $name]
      if {$station ne "" && $station ni $stations} {
        lappend stations $station
      }
      if {[is_repeater $cell]} {
        lappend repeaters $name
      }
    }

    set slack ""
    set top_share ""
    set bank_share ""
    set path_stations {}
    set ends [group_paths $pins]
    foreach end $ends {
      set end_slack [get_property $end slack]
      if {$slack eq "" || $end_slack < $slack} {
        set slack $end_slack
        set path_stations [lsort -unique [lmap name [names [list [get_property $end startpoint] [get_property $end endpoint]]] { station_of $name }]]
      }
      if {$delay ne "max"} continue
      set arrival [boundary_arrival $end $bank $direction]
      if {$arrival eq ""} continue
      set pin_share [expr {$arrival - $mean}]
      set other_share [expr {$period - $end_slack - $pin_share}]
      if {$direction eq "input"} {
        lassign [list $pin_share $other_share] top bank_part
      } else {
        lassign [list [expr {$other_share - $::uncertainty}] [expr {$pin_share + $::uncertainty}]] top bank_part
      }
      if {$top_share eq "" || $top > $top_share} {
        set top_share $top
      }
      if {$bank_share eq "" || $bank_part > $bank_share} {
        set bank_share $bank_part
      }
    }
    dict set results $bank $group [dict create direction $direction width $width slack $slack stations $stations \
      path_stations [lsearch -all -inline -not -exact $path_stations ""] repeaters $repeaters nets [lsort -unique $nets] \
      top $top_share bank $bank_share]
  }
}

# ROUTED WIRES
# Length per layer of every wanted net, from the ROUTED and NEW segments of the layout.
set file [open $::env(TOP_DEF)]
set in_nets 0
set keep 0
while {[gets $file text] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $text]
    continue
  }
  if {[string match "END NETS*" $text]} break
  if {[regexp {^\s*-\s+(\S+)} $text -> name]} {
    set net [string map {\\ {}} $name]
    set keep [dict exists $wanted $net]
  }
  if {!$keep || ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)} $text -> layer rest]} continue
  set x ""
  set y ""
  foreach {- px py} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)} $rest] {
    if {$px eq "*"} { set px $x }
    if {$py eq "*"} { set py $y }
    if {$x ne ""} {
      dict incr ::route($net) $layer [expr {abs($px - $x) + abs($py - $y)}]
    }
    set x $px
    set y $py
  }
}
close $file

proc layer_shares {nets} {
  set lengths {}
  foreach net $nets {
    if {![info exists ::route($net)]} continue
    dict for {layer length} $::route($net) {
      dict incr lengths $layer $length
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {!$total} {
    return "-"
  }
  set shares {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }
  return "[join $shares {, }] of [format %.0f [expr {$total / 1000.0}]] um"
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# PER BANK
line ""
line [format "%-11s %-6s %-8s %5s %9s %4s %4s  %-40s %s" group dir bank width $check rep hold stations layers]
foreach {group direction patterns} $groups {
  foreach bank $banks {
    set result [dict get $results $bank $group]
    set repeaters [dict get $result repeaters]
    line [format "%-11s %-6s %-8s %5d %9s %4d %4d  %-40s %s" $group $direction $bank [dict get $result width] \
      [number [dict get $result slack]] [llength $repeaters] [llength [lsearch -all $repeaters hold*]] \
      [expr {[llength [dict get $result stations]] ? [join [dict get $result stations] ,] : "none"}] \
      [layer_shares [dict get $result nets]]]
  }
}

# PER PAIR AND OVER THE BANKS
line ""
line [format "%-11s %-9s %9s %4s %4s  %s" group banks $check rep hold layers]
foreach {group direction patterns} $groups {
  foreach {label members} [list pair0 [lrange $banks 0 1] pair1 [lrange $banks 2 3] all $banks] {
    set nets {}
    set repeaters {}
    set slacks {}
    foreach bank $members {
      set result [dict get $results $bank $group]
      lappend slacks [dict get $result slack]
      set nets [concat $nets [dict get $result nets]]
      set repeaters [concat $repeaters [dict get $result repeaters]]
    }
    set repeaters [lsort -unique $repeaters]
    line [format "%-11s %-9s %9s %4d %4d  %s" $group $label [number [worst $slacks]] [llength $repeaters] \
      [llength [lsearch -all $repeaters hold*]] [layer_shares [lsort -unique $nets]]]
  }
}

# STATIONS ON THE WORST PATHS
line ""
foreach {group direction patterns} $groups {
  foreach bank $banks {
    set stations [dict get $results $bank $group path_stations]
    line [format "%-11s %-8s worst path through %s" $group $bank [expr {[llength $stations] ? [join $stations ,] : "no station"}]]
  }
}

# PORT BUDGETS
# Shares in ps of the period against the mean clk arrival, adding up to the period less the slack. The bank's share
# holds the setup uncertainty on both sides, as its own constraints do, and the capturing side the setup time.
if {$delay eq "max"} {
  line ""
  line [format "%-11s %-6s %-8s %8s %8s  %s" group dir bank top bank verdict]
  foreach {group direction patterns} $groups {
    foreach bank $banks {
      set result [dict get $results $bank $group]
      set top [dict get $result top]
      set inside [dict get $result bank]
      set verdict [expr {$top eq "" ? "-" : ($top <= 545 && $inside <= 364 ? "within" : "OVER")}]
      line [format "%-11s %-6s %-8s %8s %8s  %s" $group $direction $bank [number $top] [number $inside] $verdict]
    }
  }
}

close $summary
exit 0
