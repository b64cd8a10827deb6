source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set eco_report [open $::env(REPORTS_DIR)/eco1.rpt w]

# TIMING BEFORE
# Release 1.0's own extraction, read for each corner.
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_start.spef
}

proc report_timing_round {label} {
  foreach corner $::env(CORNERS) {
    set line [format "%-8s %-5s setup %+7.1f ps  hold %+7.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    puts $line
    puts $::eco_report $line
  }
}
report_timing_round "start"
set start_slack [dict create]
foreach corner $::env(CORNERS) {
  dict set start_slack $corner max [worst_slack -max -scene $corner]
  dict set start_slack $corner min [worst_slack -min -scene $corner]
}

# REGISTERS
# Instance names in the database carry escaped brackets. The lookup takes the plain name.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The flops have only an inverted output, so every tap is taken from QN.
proc register_qn {name} {
  set net [pin_net [register $name] QN]
  puts $::eco_report "tap      $name/QN  [$net getName]"
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW CELLS
# Every new cell is named eco1_NAME and its output net eco1_NAME_net. A cell is placed first where the pins that it drives or reads lie, and
# legalized later with every start cell locked.
set added {}
set targets [dict create]
proc add_cell {master name inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco1_$name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $::block eco1_${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  return $output
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Wire on M6 and above is kept as it was.
proc upper_layer_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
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
    if {[$layer getRoutingLevel] > 5} {
      return 1
    }
  }
  return 0
}

# RESET TAP
# The counters clear on the core reset, whose tree spreads from the reset synchronizer over the whole die. The
# tap is the tree net nearest the counters that has no wire above M5, with its polarity counted through the
# tree's buffers and inverters.
proc reset_tap {x y} {
  set root [pin_net [register u_reset_sync.stage2] QN]
  set best [list $root 1 1e12]
  set queue [list [list $root 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net in_reset
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [location $inst] sink_x sink_y
      set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
      if {$distance < [lindex $best 2] && ![upper_layer_wire $net]} {
        set best [list $net $in_reset $distance]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [pin_net $inst Y] $in_reset]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [pin_net $inst Y] [expr {!$in_reset}]]
      }
    }
  }
  lassign $best net in_reset distance
  puts $::eco_report [format "tap      reset tree net %s, %s, %.1f um from the counters" [$net getName] \
    [expr {$in_reset ? "high in reset" : "low in reset"}] [expr {$distance / 1000.0}]]
  if {$in_reset} {
    return $net
  }
  return [add_cell INVx1_ASAP7_75t_R reset [dict create A $net]]
}

# COUNTER PATHS
# Setup at SS and hold at FF into the D pins of the 128 count flops, before and after the ECO.
proc report_counter_paths {label net_names} {
  set pins [get_pins -of_objects [get_nets $net_names] -filter "direction == input"]
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts $::eco_report [format "counters %-5s setup %+7.1f ps  hold %+7.1f ps  worst of both corners, %d count flop D pins" \
    $label $setup $hold [llength $pins]]
  set paths [open $::env(REPORTS_DIR)/eco1_paths.rpt a]
  puts $paths "COUNTER PATHS, $label"
  close $paths
  report_checks -path_delay max -to $pins -scene slow -format full_clock_expanded >> \
    $::env(REPORTS_DIR)/eco1_paths.rpt
  report_checks -path_delay min -to $pins -scene fast -format full_clock_expanded >> \
    $::env(REPORTS_DIR)/eco1_paths.rpt
  return [list $setup $hold]
}

set d_start_nets {}
foreach index {0 1 2 3} {
  foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
    lappend d_start_nets [[pin_net [register "u_control.u_counters.g_counter\[$index\].count\[$bit\]"] D] getName]
  }
}
report_counter_paths start $d_start_nets

# COUNTER OPERATION
# A load of counter i (operation WRITE, index i) or a clear (operation CLEAR) wins over the events of its cycle,
# so saturation is held off in that cycle. operation = request && !acknowledge && fabric running.
set qn_request [register_qn u_control.u_counter_request_sync.stage2]
set qn_acknowledge [register_qn u_control.u_counters.counter_acknowledge]
set qn_running [register_qn u_control.u_fabric_reset_sync.stage2]
set qn_operation0 [register_qn {u_control.u_ahb.counter_operation[0]}]
set qn_operation1 [register_qn {u_control.u_ahb.counter_operation[1]}]
set qn_index0 [register_qn {u_control.u_ahb.counter_index[0]}]
set qn_index1 [register_qn {u_control.u_ahb.counter_index[1]}]
set qn_count_enable [register_qn {u_control.u_control_sync.stage2[2]}]

set acknowledge [add_cell INVx1_ASAP7_75t_R acknowledge [dict create A $qn_acknowledge]]
set operation [add_cell NOR3x1_ASAP7_75t_R operation [dict create A $qn_request B $qn_running C $acknowledge]]
set operation0 [add_cell INVx1_ASAP7_75t_R operation0 [dict create A $qn_operation0]]
set operation1 [add_cell INVx1_ASAP7_75t_R operation1 [dict create A $qn_operation1]]
set index0 [add_cell INVx1_ASAP7_75t_R index0 [dict create A $qn_index0]]
set index1 [add_cell INVx1_ASAP7_75t_R index1 [dict create A $qn_index1]]
set clear [add_cell AND3x1_ASAP7_75t_R clear [dict create A $operation B $operation1 C $qn_operation0]]
set write [add_cell AND3x1_ASAP7_75t_R write [dict create A $operation B $qn_operation1 C $operation0]]
set index_match [list \
  [list $qn_index0 $qn_index1] [list $index0 $qn_index1] [list $qn_index0 $index1] [list $index0 $index1]]

# SATURATION
# A counter saturates when count + increment carries out of bit 31. On the inverted outputs, count[31:k] is all
# ones when no QN is high. The three-bit increments of L1_HITS and L1_MISSES carry out of bits 2:0 by a ripple
# of majority gates, which work on inverted inputs alike. saturate = carry && core out of reset && count_enable
# && no load or clear of this counter. Each D input then takes D | saturate, which gives 0xFFFF_FFFF exactly
# where the count would have carried. The clock gate's enable is unchanged: a saturated count with events still
# takes a clock, and loads 0xFFFF_FFFF again.
set counters {l0_hits l1_hits l1_misses requests}
set increments {l0_hit_event l1_hit_event l1_miss_event request_event}
set centre_x 0
set centre_y 0
set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
foreach index {0 1 2 3} {
  foreach bit $bits {
    lassign [location [register "u_control.u_counters.g_counter\[$index\].count\[$bit\]"]] x y
    set centre_x [expr {$centre_x + $x / 128.0}]
    set centre_y [expr {$centre_y + $y / 128.0}]
  }
}
set in_reset [reset_tap $centre_x $centre_y]

foreach index {0 1 2 3} counter $counters increment $increments {
  set prefix "u_control.u_counters.g_counter\[$index\]"
  set qn {}
  foreach bit $bits {
    lappend qn [register_qn "$prefix.count\[$bit\]"]
  }

  # Count all ones, and carry from the increment
  if {$counter eq "l1_hits" || $counter eq "l1_misses"} {
    set qn_increment [lmap bit {0 1 2} {register_qn "u_control.u_counters.$increment\[$bit\]"}]
    set carry1 [add_cell OR2x2_ASAP7_75t_R ${counter}_carry1 \
      [dict create A [lindex $qn 0] B [lindex $qn_increment 0]]]
    set carry2 [add_cell MAJx2_ASAP7_75t_R ${counter}_carry2 \
      [dict create A [lindex $qn 1] B [lindex $qn_increment 1] C $carry1]]
    set carry3 [add_cell MAJx2_ASAP7_75t_R ${counter}_carry3 \
      [dict create A [lindex $qn 2] B [lindex $qn_increment 2] C $carry2]]
    set groups [list [add_cell OR2x2_ASAP7_75t_R ${counter}_ones0 [dict create A [lindex $qn 3] B $carry3]]]
    set first_group 1
    set qn_single ""
  } else {
    set qn_single [register_qn "u_control.u_counters.$increment"]
    set groups {}
    set first_group 0
  }
  for {set group $first_group} {$group < 8} {incr group} {
    set group_qn [lrange $qn [expr {4 * $group}] [expr {4 * $group + 3}]]
    lappend groups [add_cell OR4x1_ASAP7_75t_R ${counter}_ones$group \
      [dict create A [lindex $group_qn 0] B [lindex $group_qn 1] C [lindex $group_qn 2] D [lindex $group_qn 3]]]
  }
  set low [add_cell OR4x1_ASAP7_75t_R ${counter}_low \
    [dict create A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
  set high [add_cell OR4x1_ASAP7_75t_R ${counter}_high \
    [dict create A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6] D [lindex $groups 7]]]

  # Blocked in reset, with counting disabled, and on a load or clear
  lassign [lindex $index_match $index] match0 match1
  set load [add_cell AND3x1_ASAP7_75t_R ${counter}_load [dict create A $write B $match0 C $match1]]
  set blocked_inputs [dict create A $in_reset B $qn_count_enable C $clear D $load]
  set blocked_cell OR4x1_ASAP7_75t_R
  if {$qn_single ne ""} {
    dict set blocked_inputs E $qn_single
    set blocked_cell OR5x1_ASAP7_75t_R
  }
  set blocked [add_cell $blocked_cell ${counter}_blocked $blocked_inputs]
  set saturate [add_cell NOR3x1_ASAP7_75t_R ${counter}_saturate [dict create A $low B $high C $blocked]]
  set saturate_buffered [add_cell BUFx6f_ASAP7_75t_R ${counter}_saturate_buffer [dict create A $saturate]]

  # D | saturate on every bit
  foreach bit $bits {
    set flop [register "$prefix.count\[$bit\]"]
    set d_pin [$flop findITerm D]
    set d_old [$d_pin getNet]
    $d_pin disconnect
    set d_new [add_cell OR2x2_ASAP7_75t_R ${counter}_d$bit [dict create A $d_old B $saturate_buffered]]
    $d_pin connect $d_new
    dict set ::targets [lindex $::added end] [location $flop]
  }
}
puts $eco_report "cells    [llength $added] added"

# PLACEMENT
# Each cell whose place is not yet set goes to the mean place of the placed cells on its nets, three rounds over.
proc net_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $::targets $other_inst]} {
        lappend places [dict get $::targets $other_inst]
      } elseif {[lsearch -exact $::added $other_inst] < 0} {
        lappend places [location $other_inst]
      }
    }
  }
  return $places
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    if {[regexp {_d[0-9]+$} [$inst getName]]} {
      continue
    }
    set places [net_neighbours $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    dict set targets $inst [list [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
  }
}

# A cell that reads a net with wire above M5 goes beside the net's driver, so that its branch joins the net near
# the driver's pin, below the wire that is kept.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [upper_layer_wire $net]} {
      set driver [driver_inst $net]
      dict set targets $inst [location $driver]
      puts $eco_report "beside   [$inst getName] beside [$driver getName], as [$net getName] has wire above M5"
    }
  }
}

# Fill and decap cells are taken out of the box round the targets, with a margin of 2 um.
set x_min 1e12
set y_min 1e12
set x_max 0
set y_max 0
dict for {inst place} $targets {
  lassign $place x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set margin [expr {2 * [$block getDefUnits]}]
set x_min [expr {$x_min - $margin}]
set y_min [expr {$y_min - $margin}]
set x_max [expr {$x_max + $margin}]
set y_max [expr {$y_max + $margin}]
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts $eco_report [format "fill     %d fill and decap cells taken out of %.1f x %.1f um at (%.1f, %.1f)" $removed_fill \
  [expr {($x_max - $x_min) / 1000.0}] [expr {($y_max - $y_min) / 1000.0}] [expr {$x_min / 1000.0}] \
  [expr {$y_min / 1000.0}]]

dict for {inst place} $targets {
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {![dict exists $targets $inst]} {
    error "[$inst getName] has no place"
  }
}
global_connect

# Start cells are locked around legalization, so that only the new cells move.
set_routing_layers -signal M2-M5 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.05
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst $added {
  lassign [dict get $targets $inst] x y
  lassign [location $inst] placed_x placed_y
  set displacement [expr {max($displacement, hypot($placed_x - $x, $placed_y - $y))}]
}
puts $eco_report [format "place    %d cells, largest move from the first place %.2f um" [llength $added] \
  [expr {$displacement / 1000.0}]]

# ROUTING
# The nets of the new cells lose their wires and are routed again. The router's other nets stay as they are.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set kept_wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[upper_layer_wire $net]} {
    incr kept_wires
    puts $eco_report "kept     [$net getName]: wire above M5 kept, new pins joined to it"
    continue
  }
  odb::dbWire_destroy $wire
}
puts $eco_report "nets     [dict size $touched] touched"
set net_list [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $net_list [join [lsort [dict keys $touched]] "\n"]
close $net_list
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco1_maze.log \
  -verbose 1
source $::env(FINISH_ROUTE_TCL)
puts $eco_report "markers  $markers after routing"

# FILL
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
source $::env(POST_FILLCELL_TCL)

# TIMING AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco1.spef
}
report_timing_round "eco"
set d_eco_nets {}
foreach inst $added {
  if {[regexp {_d[0-9]+$} [$inst getName]]} {
    lappend d_eco_nets "[$inst getName]_net"
  }
}
lassign [report_counter_paths eco $d_eco_nets] counter_setup counter_hold

# REPAIR
# The ECO may cost the counter paths slack but must not break a path: no path may fall more than 0.1 ps below
# both its margin and its start. Where one would, or a count flop falls below its margin, the stage stops, and the
# repair is added here for the paths that it names.
set broken {}
foreach corner $::env(CORNERS) {
  foreach {kind margin} [list max $::env(SETUP_SLACK_MARGIN) min $::env(ROUTE_HOLD_MARGIN)] {
    set slack [worst_slack -$kind -scene $corner]
    if {$slack < $margin && $slack < [dict get $start_slack $corner $kind] - 0.1} {
      lappend broken [format "%s %s %+.1f ps" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
if {$counter_setup < $::env(SETUP_SLACK_MARGIN) || $counter_hold < $::env(ROUTE_HOLD_MARGIN)} {
  lappend broken [format "count flops setup %+.1f ps, hold %+.1f ps" $counter_setup $counter_hold]
}
if {[llength $broken]} {
  close $eco_report
  error "the ECO breaks timing, which needs a repair: [join $broken {, }]"
}
puts $eco_report "repair   none needed: no path below its margin that was above it at the start"
close $eco_report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
