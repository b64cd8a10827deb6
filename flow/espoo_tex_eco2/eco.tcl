source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set eco_report [open $report_dir/eco2.rpt w]

proc note {line} {
  puts $line
  puts $::eco_report $line
}

proc stop {cause} {
  note "STOP     $cause"
  close $::eco_report
  error "eco2: $cause"
}

# TIMING BEFORE
# Release 1.3's own extraction, read for each corner.
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_start.spef
}

set start_slack [dict create]
foreach corner $::env(CORNERS) {
  foreach kind {max min} {
    set slack [worst_slack -$kind -scene $corner]
    dict set start_slack $corner $kind $slack
    note [format "start    %-5s %s %+7.1f ps" $corner [expr {$kind eq "max" ? "setup" : "hold "}] $slack]
  }
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stop "net $name is not in the start database"
  }
  return $net
}

proc sta_pin {iterm} {
  get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Highest routing level of a net's wire
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set layer [$decoder getLayer]
    } elseif {$op == 6} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op == 7} {
      set layer [[$decoder getTechVia] getTopLayer]
    } else {
      continue
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# THE PATCH
# One row a gate, each on one spare (flow/espoo_tex_eco2/spares.csv). Inputs name start nets, eco2_ nets made by
# other rows, or RESET for the core reset tap.
set rows {}
set handle [open $::env(ECO_SPARES)]
set header [split [gets $handle] ,]
while {[gets $handle line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    stop "spare table line with [llength $fields] fields: $line"
  }
  set row [dict create]
  foreach key $header value $fields {
    dict set row $key $value
  }
  lappend rows $row
}
close $handle
set held_level $::env(ECO_TOP_LEVEL)
set reset_net $::env(ECO_RESET_NET)

# RESET TAP
# Nets of the reset tree that are high in reset, from the tap search, nearest the spare that reads the reset
set handle [open $::env(ECO_TAP_LIST)]
gets $handle
set reset_candidates {}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] signal name polarity
  if {$signal eq "core_running"} {
    lappend reset_candidates $name
    set reset_polarity($name) [expr {$polarity eq "inverted" ? "high in reset" : "low in reset"}]
  }
}
close $handle
foreach row $rows {
  if {[string match *=RESET* [dict get $row inputs]]} {
    set reader [$block findInst [dict get $row spare]]
  }
}
set ranked {}
foreach name $reset_candidates {
  set net [find_net $name]
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance_um [location [$iterm getInst]] [location $reader]])}]
  }
  lappend ranked [list $name $nearest [wire_top_level $net]]
}
foreach entry [lrange [lsort -real -index 1 $ranked] 0 11] {
  lassign $entry name nearest level
  note [format "reset    %-12s %s, wire to M%d, %5.1f um from %s" $name $reset_polarity($name) $level $nearest \
    [$reader getName]]
}
if {$reset_net ni $reset_candidates || $reset_polarity($reset_net) ne $::env(ECO_RESET_POLARITY)} {
  stop "the reset tap $reset_net is not a net of the reset tree that is $::env(ECO_RESET_POLARITY)"
}

# TAPS
# Each start net that the patch reads, with its driver, the setup slack of that driver at SS (worst of both
# corners' setup, which is the slow one's), the top layer of its wire, and the spare that reads it.
note "TAPS"
set tapped [dict create]
foreach row $rows {
  set spare [$block findInst [dict get $row spare]]
  if {$spare eq "NULL"} {
    stop "spare [dict get $row spare] is not in the start database"
  }
  foreach assignment [dict get $row inputs] {
    lassign [split $assignment =] pin name
    if {$name eq "RESET"} {
      set name $reset_net
    }
    if {[string match eco2_* $name]} {
      continue
    }
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stop "tap $name has no driver"
    }
    set slack [get_property [sta_pin $driver] slack_max]
    set reach [distance_um [location [$driver getInst]] [location $spare]]
    dict set tapped $name 1
    note [format "tap      %-10s %-24s setup %+7.1f ps  wire to M%d  %5.1f um to %s/%s" $name \
      [[[$driver getInst] getMaster] getName] $slack [wire_top_level $net] $reach [dict get $row spare] $pin]
  }
}

# Spares of each kind within 20 um of the taps' centre, free before the change
set centre_x 0
set centre_y 0
dict for {name flag} $tapped {
  lassign [location [[[find_net $name] getFirstOutput] getInst]] x y
  set centre_x [expr {$centre_x + $x / double([dict size $tapped])}]
  set centre_y [expr {$centre_y + $y / double([dict size $tapped])}]
}
set within [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c[0-9]+)_[ab]_([a-z]+[0-9]*)} [$inst getName] -> cluster kind]} {
    if {$kind ne "tie" && [distance_um [location $inst] [list $centre_x $centre_y]] <= 20.0} {
      dict lappend within $kind $cluster
    }
  }
}
dict for {kind clusters} $within {
  note [format "reach    %-9s %2d within 20 um of the taps: %s" $kind [llength $clusters] [lsort -unique $clusters]]
}

# CLOCK LEAVES
# A spare flop joins a leaf net of its clock's tree with no clock gate between the leaf and the root, so that it
# takes every edge. Of the leaves within reach, it takes the one whose sinks keep hold at FF after the new load
# and whose mean arrival at SS lies nearest the mean of the clock's registers, so that skew does not grow.
proc leaf_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set leaf_reach $::env(ECO_LEAF_REACH)
set hold_floor $::env(ECO_LEAF_HOLD_FLOOR)
set domain_arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
    || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [sta_pin $clock_pin]
  foreach clock [get_property $pin clocks] {
    dict lappend domain_arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  set root [leaf_root $net]
  if {[llength $sinks] && $root in {clk hclk}} {
    dict set leaves [$net getName] [list $root $sinks]
  }
}
set domain_mean [dict create]
dict for {root arrivals} $domain_arrivals {
  if {$root in {clk hclk}} {
    set sum 0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    dict set domain_mean $root [expr {$sum / [llength $arrivals]}]
    note [format "domain   %-4s %5d registers, mean arrival at SS %.1f ps, spread %.1f ps" $root [llength $arrivals] \
      [dict get $domain_mean $root] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}

proc leaf_figures {name} {
  set sinks {}
  foreach iterm [[$::block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
  set hold 1e9
  set arrival 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    foreach data [$inst getITerms] {
      if {[$data isInputSignal] && [[$data getMTerm] getName] in {D SI SE}} {
        set slack [get_property [sta_pin $data] slack_min]
        if {$slack ne "INF" && $slack ne ""} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    set arrival [expr {$arrival + [get_property [sta_pin $iterm] arrival_max_rise] / double([llength $sinks])}]
  }
  return [list $hold $arrival [llength $sinks]]
}

proc leaf_distance {name spare} {
  lassign [dict get $::leaves $name] root sinks
  set net [$::block findNet $name]
  set best [distance_um [location [[$net getFirstOutput] getInst]] [location $spare]]
  foreach iterm $sinks {
    set best [expr {min($best, [distance_um [location [$iterm getInst]] [location $spare]])}]
  }
  return $best
}

note "LEAVES"
set chosen [dict create]
foreach row $rows {
  if {[dict get $row leaf] eq ""} {
    continue
  }
  set spare [$block findInst [dict get $row spare]]
  set domain [expr {[string match sync* [dict get $row gate]] ? "hclk" : "clk"}]
  set best ""
  dict for {name entry} $leaves {
    if {[lindex $entry 0] ne $domain} {
      continue
    }
    set reach [leaf_distance $name $spare]
    if {$reach > $leaf_reach} {
      continue
    }
    lassign [leaf_figures $name] hold arrival count
    set level [wire_top_level [$block findNet $name]]
    set offset [expr {$arrival - [dict get $domain_mean $domain]}]
    set eligible [expr {$hold >= $hold_floor && $level <= $held_level}]
    note [format "leaf     %-14s %-40s %3d sinks  hold FF %+6.1f ps  SS arrival %+6.1f ps from mean  wire to M%d  %5.1f um%s" \
      [dict get $row spare] $name $count $hold $offset $level $reach [expr {$eligible ? "" : "  not eligible"}]]
    if {$eligible && ($best eq "" || abs($offset) < abs([lindex $best 1]))} {
      set best [list $name $offset]
    }
  }
  if {$best eq ""} {
    stop "no eligible $domain leaf within $leaf_reach um of [dict get $row spare]"
  }
  dict set chosen [dict get $row spare] [lindex $best 0]
  note "choice   [dict get $row spare] [lindex $best 0]"
  if {[dict get $row leaf] ne [lindex $best 0]} {
    stop "the spare table gives [dict get $row spare] the leaf [dict get $row leaf], the rule [lindex $best 0]"
  }
}
if {[info exists ::env(ECO_SURVEY_ONLY)] && $::env(ECO_SURVEY_ONLY) eq "1"} {
  close $eco_report
  exit 0
}

# LEAF HOLD BEFORE
set touched_leaves [lsort -unique [dict values $chosen]]
set leaf_hold_before [dict create]
foreach name $touched_leaves {
  dict set leaf_hold_before $name [lindex [leaf_figures $name] 0]
}

# CONNECTIONS
# Spare inputs come off their ties, outputs get new nets, and the loads listed move onto them. Inputs that the
# table leaves out (a flop's SE and SI) stay on the tie, so the spare flops stay out of the scan chains.
set touched [dict create]
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Spares and their tie nets are dont_touch, which is lifted for the edit and set again after it.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::untouched $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] lost
    $iterm disconnect
  }
  $iterm connect $net
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] gained
  }
}

set spares_used {}
set untouched {}
foreach row $rows {
  set spare [$block findInst [dict get $row spare]]
  lappend spares_used $spare
  foreach assignment [dict get $row inputs] {
    lassign [split $assignment =] pin name
    if {$name eq "RESET"} {
      set name $reset_net
    }
    set net [expr {[string match eco2_* $name] ? [eco_net $name] : [find_net $name]}]
    move_pin [$spare findITerm $pin] $net
  }
  lassign [split [dict get $row output] =] pin name
  set output [eco_net $name]
  if {[$spare isDoNotTouch]} {
    $spare setDoNotTouch 0
    lappend untouched $spare
  }
  [$spare findITerm $pin] connect $output
  dict set touched $name new
  foreach load [dict get $row loads] {
    lassign [split $load /] inst_name pin_name
    move_pin [[$block findInst $inst_name] findITerm $pin_name] $output
  }
  if {[dict get $row leaf] ne ""} {
    set leaf [find_net [dict get $chosen [dict get $row spare]]]
    move_pin [$spare findITerm CLK] $leaf
  }
}
foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}

# ROUTING
# Nets that lost a pin (the ties and the read data net before the port buffer) are routed again. Nets that only
# gained pins keep their wires, and the router joins the new pins to them. The new routes stay on the unheld layers.
set_routing_layers -signal M2-M$held_level -clock M2-M$held_level
global_route -start_incremental
set counts [dict create new 0 gained 0 lost 0]
dict for {name how} $touched {
  set net [$block findNet $name]
  dict incr counts $how
  if {$how eq "lost" && [$net getWire] ne "NULL"} {
    if {[wire_top_level $net] > $held_level} {
      stop "$name must be routed again but has wire above M$held_level"
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {$how eq "gained" && [wire_top_level $net] > $held_level} {
    note "kept     $name: wire to M[wire_top_level $net] kept, new pins joined to it"
  }
}
note [format "nets     %d touched: %d new, %d gaining pins, %d losing pins" [dict size $touched] \
  [dict get $counts new] [dict get $counts gained] [dict get $counts lost]]
# The touched nets keep to the unheld layers, their branches and new wires included.
set touched_nets {}
dict for {name how} $touched {
  if {$how ne "gained" || [wire_top_level [$block findNet $name]] <= $held_level} {
    lappend touched_nets [get_nets [string map {\\ {}} $name]]
  }
}
set_net_routing -layers M2-M$held_level $touched_nets

set net_list [open $report_dir/eco2_nets.txt w]
puts $net_list [join [lsort [dict keys $touched]] "\n"]
close $net_list
global_route -end_incremental
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco2_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source $::env(FINISH_ROUTE_TCL)
note "markers  $markers after routing"

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco2.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco2.spef
}
foreach corner $::env(CORNERS) {
  foreach kind {max min} {
    note [format "eco      %-5s %s %+7.1f ps  (start %+7.1f ps)" $corner [expr {$kind eq "max" ? "setup" : "hold "}] \
      [worst_slack -$kind -scene $corner] [dict get $start_slack $corner $kind]]
  }
}

# New paths: into the three spare flops and out of the read data port
set new_setup 1e9
set new_hold 1e9
set endpoints {}
foreach spare $spares_used {
  if {[[$spare getMaster] isSequential]} {
    lappend endpoints [sta_pin [$spare findITerm D]]
  }
}
lappend endpoints [get_ports {ahb_hrdata[2]}]
foreach endpoint $endpoints {
  set new_setup [expr {min($new_setup, [get_property $endpoint slack_max])}]
  set new_hold [expr {min($new_hold, [get_property $endpoint slack_min])}]
}
note [format "new      setup %+7.1f ps  hold %+7.1f ps  worst of both corners, into the spare flops and ahb_hrdata\[2\]" \
  $new_setup $new_hold]
set paths [open $report_dir/eco2_paths.rpt w]
close $paths
foreach endpoint $endpoints {
  report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {slew cap net} \
    >> $report_dir/eco2_paths.rpt
  report_checks -path_delay min -to $endpoint -format full_clock_expanded -fields {slew cap net} \
    >> $report_dir/eco2_paths.rpt
}

# Synchronizer: the wire between its stages and the time left to resolve, the slack of the stage-to-stage
# path at SS
set stage_paths [find_timing_paths -from [get_pins spare_c17_a_flop/CLK] -to [get_pins spare_c15_a_flop/D] \
  -path_delay max]
set stage_wire 0
foreach name {eco2_sync1_n eco2_sync2_d} {
  set stage_wire [expr {$stage_wire + [[[$block findNet $name] getWire] getLength] / double($dbu)}]
}
note [format "sync     stage to stage %.1f um of wire, setup %+.1f ps at SS (time left to resolve)" $stage_wire \
  [get_property [lindex $stage_paths 0] slack]]

# Longest new net
set longest ""
set longest_length 0
dict for {name how} $touched {
  set wire [[$block findNet $name] getWire]
  if {$how eq "new" && $wire ne "NULL" && [$wire getLength] > $longest_length} {
    set longest $name
    set longest_length [$wire getLength]
  }
}
note [format "longest  new net %s, %.1f um" $longest [expr {$longest_length / double($dbu)}]]

# Hold of the sinks that were on each touched leaf
set broken {}
foreach name $touched_leaves {
  lassign [leaf_figures $name] hold arrival count
  note [format "leaf     %-40s hold FF %+6.1f ps before, %+6.1f ps after, %d sinks with the new one" $name \
    [dict get $leaf_hold_before $name] $hold $count]
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    lappend broken [format "leaf %s hold %+.1f ps" $name $hold]
  }
}

# GUARD
# No path may fall below its margin where it was above it at the start, and the new paths must meet it too.
foreach corner $::env(CORNERS) {
  foreach {kind margin} [list max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)] {
    set slack [worst_slack -$kind -scene $corner]
    if {$slack < $margin && $slack < [dict get $start_slack $corner $kind] - 0.1} {
      lappend broken [format "%s %s %+.1f ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
if {$new_setup < $::env(ECO_SETUP_MARGIN) || $new_hold < $::env(ECO_HOLD_MARGIN)} {
  lappend broken [format "new paths setup %+.1f ps, hold %+.1f ps" $new_setup $new_hold]
}
if {[llength $broken]} {
  stop "the ECO breaks timing: [join $broken {, }]"
}
note "guard    every path at or above its margin, or no worse than at the start"
close $eco_report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
