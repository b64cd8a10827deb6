source [file join [file dirname [info script]] balance_clock.tcl]

# Extracts the routed database and reads the result for every corner
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_clock.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc placed_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Places the cells added since the last call with every other cell locked, and routes the nets that they touch
# again. The router's first passes then run over the whole block.
proc route_changes {} {
  global cells_before
  set block [ord::get_db_block]
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets [dict create]
  if {[info exists ::removed_delay_nets]} {
    foreach name $::removed_delay_nets {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set nets $name $net
      }
    }
    set ::removed_delay_nets {}
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routing [dict size $nets] nets of [llength $added] new cells again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  source $::env(FINISH_ROUTE_TCL)
  read_extracted
  set cells_before [placed_cells]
  global_route -start_incremental
}

proc report_clock_round {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%-14s %-5s setup %+7.1f ps  hold %+7.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

# MARKERS
source $::env(FINISH_ROUTE_TCL)

# BALANCE ON THE EXTRACTED ROUTES
# Detailed routing moves the branches against global route. Those in ROUTE_BALANCE_BRANCHES are measured on the
# extracted routes and delayed towards ROUTE_BALANCE_TOWARDS (the latest branch or the mean arrival). Hold misses
# that the new delay buffers make are repaired. Each round is routed and extracted anew.
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
read_extracted
report_clock_round "routed"
set ::cells_before [placed_cells]
global_route -start_incremental
balance_clock route_changes $::env(ROUTE_BALANCE_BRANCHES) $::env(ROUTE_BALANCE_TOWARDS)
report_clock_round "balanced"

# HOLD
if {[worst_slack -min -scene fast] < $::env(ROUTE_HOLD_MARGIN) ||
    [worst_slack -min -scene slow] < $::env(ROUTE_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
  route_changes
  report_clock_round "hold repaired"
}
global_route -end_incremental
