proc fail {message} {
  puts "FAIL bus report: $message"
  exit 1
}

proc row {args} {
  puts $::summary [join $args \t]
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
foreach name {CORNER LIB_FILES TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE TOP_DEF SYNTH_NETLIST SUMMARY
  NETS_FILE} {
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
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
row meta corner $corner
row meta check $check
row meta top_spef $::env(TOP_SPEF)
row meta bank_spef $::env(BANK_SPEF)
row meta top_def $::env(TOP_DEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not understood"
}
row meta unannotated $unannotated
row meta mean_clk [format %.1f [mean_clock_arrival clk]]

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

# BUS CONES
# The top's part of each bus, traced from the bank pins to the first registers: its nets, repeaters and stations.
set wanted {}
set results {}
foreach bank $banks {
  foreach {group direction patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $bank/ $pattern }]]
    if {$direction eq "input"} {
      set cone [get_fanin -to $pins -flat]
      set cells [get_fanin -to $pins -flat -only_cells]
      set net_direction output
    } else {
      set cone [get_fanout -from $pins -flat]
      set cells [get_fanout -from $pins -flat -only_cells]
      set net_direction input
    }
    set nets {}
    foreach pin $cone {
      if {[get_property $pin direction] ne $net_direction || [string match "$bank/*" [get_full_name $pin]]} continue
      foreach net [get_nets -quiet -of_objects $pin] {
        set name [get_full_name $net]
        lappend nets $name
        dict set wanted $name 1
      }
    }
    set stations {}
    set repeaters {}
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
    set paths 0
    foreach end [group_paths $pins] {
      incr paths
      set end_slack [get_property $end slack]
      if {$slack eq "" || $end_slack < $slack} {
        set slack $end_slack
      }
    }
    dict set results $bank $group [dict create direction $direction width [llength $pins] slack $slack \
      paths $paths stations [lsort $stations] repeaters $repeaters nets [lsort -unique $nets]]
  }
}

# ROUTED WIRES
# Every ROUTED and NEW segment of the wanted nets, and the placement of the station registers, from the layout.
set station_registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[station_of $name] ne ""} {
    dict set station_registers $name [station_of $name]
  }
}
set file [open $::env(TOP_DEF)]
set section ""
set keep 0
set scale ""
set placed {}
while {[gets $file text] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $text -> scale]} continue
  if {[regexp {^(COMPONENTS|NETS) } $text -> section]} continue
  if {[regexp {^END (COMPONENTS|NETS)} $text]} {
    set section ""
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s*-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> name x y]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $station_registers $name]} {
        dict lappend placed [dict get $station_registers $name] [list $x $y]
      }
    }
    continue
  }
  if {$section ne "NETS"} continue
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
    if {$x ne "" && ($px != $x || $py != $y)} {
      lappend ::segments($net) [list $layer $x $y $px $py]
    }
    set x $px
    set y $py
  }
}
close $file
if {$scale eq ""} {
  fail "no UNITS line in $::env(TOP_DEF)"
}
if {![array exists ::segments]} {
  fail "no routed segment of a bus net in $::env(TOP_DEF)"
}
if {[dict size $placed] != [llength [lsort -unique [dict values $station_registers]]]} {
  fail "station registers missing from the components of $::env(TOP_DEF)"
}

proc microns {value} {
  format %.2f [expr {double($value) / $::scale}]
}

# Length of each layer in microns, as layer:length pairs.
proc layer_lengths {nets} {
  set lengths {}
  foreach net $nets {
    if {![info exists ::segments($net)]} continue
    foreach segment $::segments($net) {
      lassign $segment layer x y px py
      dict incr lengths $layer [expr {abs($px - $x) + abs($py - $y)}]
    }
  }
  join [lmap layer [lsort -dictionary [dict keys $lengths]] { string cat $layer : [microns [dict get $lengths $layer]] }]
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# PER BANK
row columns bus instance group direction width paths slack repeaters hold_buffers stations layers
foreach bank $banks {
  foreach {group direction patterns} $groups {
    set result [dict get $results $bank $group]
    set repeaters [dict get $result repeaters]
    if {![dict get $result paths]} {
      fail "no $check path through the $group pins of $bank"
    }
    row bus $bank $group $direction [dict get $result width] [dict get $result paths] \
      [number [dict get $result slack]] [llength $repeaters] [llength [lsearch -all $repeaters hold*]] \
      [join [dict get $result stations] ,] [layer_lengths [dict get $result nets]]
  }
}

# PER PAIR
# A net or repeater shared by the two banks of a pair counts once.
set pairs [list pair0 [lrange $banks 0 1] pair1 [lrange $banks 2 3]]
set nets_file [open $::env(NETS_FILE) w]
row columns pair pair group direction slack repeaters hold_buffers stations layers
foreach {group direction patterns} $groups {
  foreach {pair members} $pairs {
    set nets {}
    set repeaters {}
    set stations {}
    set slacks {}
    foreach bank $members {
      set result [dict get $results $bank $group]
      lappend slacks [dict get $result slack]
      lappend nets {*}[dict get $result nets]
      lappend repeaters {*}[dict get $result repeaters]
      lappend stations {*}[dict get $result stations]
    }
    set nets [lsort -unique $nets]
    set repeaters [lsort -unique $repeaters]
    set pair_nets($pair,$group) $nets
    foreach net $nets {
      puts $nets_file "$pair\t$group\t$net"
    }
    row pair $pair $group $direction [number [worst $slacks]] [llength $repeaters] \
      [llength [lsearch -all $repeaters hold*]] [join [lsort -unique $stations] ,] [layer_lengths $nets]
  }
}
close $nets_file

# STATIONS
# Register origins in microns: the mean and the bounding box.
row columns station station registers x y x_low y_low x_high y_high
foreach station [lsort [dict keys $placed]] {
  set xs [lmap point [dict get $placed $station] { lindex $point 0 }]
  set ys [lmap point [dict get $placed $station] { lindex $point 1 }]
  set count [llength $xs]
  row station $station $count [microns [expr {[tcl::mathop::+ {*}$xs] / double($count)}]] \
    [microns [expr {[tcl::mathop::+ {*}$ys] / double($count)}]] [microns [tcl::mathfunc::min {*}$xs]] \
    [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]
}

# TRACKS OF THE RETURN AND FILL BUSES
# For each layer the wire length, the extent in x and y, and the band in y that holds the middle 90% of the length
# of the layer's horizontal wires.
proc band {weights low high} {
  set total [tcl::mathop::+ {*}[dict values $weights]]
  set sum 0
  set from ""
  set to ""
  foreach key [lsort -integer [dict keys $weights]] {
    set sum [expr {$sum + [dict get $weights $key]}]
    if {$from eq "" && $sum >= $low * $total} { set from $key }
    if {$to eq "" && $sum >= $high * $total} { set to $key }
  }
  list $from $to
}

row columns track pair group layer length y_low y_high y_band_low y_band_high x_low x_high
foreach {pair members} $pairs {
  foreach group {return fill} {
    array unset by_layer
    foreach net $pair_nets($pair,$group) {
      if {![info exists ::segments($net)]} continue
      foreach segment $::segments($net) {
        lassign $segment layer x y px py
        set length [expr {abs($px - $x) + abs($py - $y)}]
        dict incr by_layer($layer) length $length
        if {$py == $y} {
          dict incr by_layer($layer) y,$y $length
        }
        foreach axis {x y} low [list [expr {min($x, $px)}] [expr {min($y, $py)}]] \
          high [list [expr {max($x, $px)}] [expr {max($y, $py)}]] {
          if {![dict exists $by_layer($layer) ${axis}_low] || $low < [dict get $by_layer($layer) ${axis}_low]} {
            dict set by_layer($layer) ${axis}_low $low
          }
          if {![dict exists $by_layer($layer) ${axis}_high] || $high > [dict get $by_layer($layer) ${axis}_high]} {
            dict set by_layer($layer) ${axis}_high $high
          }
        }
      }
    }
    foreach layer [lsort -dictionary [array names by_layer]] {
      set weights {}
      dict for {key length} $by_layer($layer) {
        if {[string match y,* $key]} {
          dict set weights [string range $key 2 end] $length
        }
      }
      set extent [lmap key {length y_low y_high} { microns [dict get $by_layer($layer) $key] }]
      set middle {- -}
      if {[dict size $weights] && [tcl::mathop::+ {*}[dict values $weights]] > 0} {
        set middle [lmap value [band $weights 0.05 0.95] { microns $value }]
      }
      row track $pair $group $layer {*}$extent {*}$middle [microns [dict get $by_layer($layer) x_low]] \
        [microns [dict get $by_layer($layer) x_high]]
    }
  }
}

row end
close $summary
puts "bus report of espoo_tex at $corner ($check) written to $::env(SUMMARY)"
exit 0
