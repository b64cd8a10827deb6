# HOLD ON THE EXTRACTED ROUTES
# Detailed routing lengthens some leaf wires against global route: in release 1.5's first routed bank one
# fill_data input kept 1.2 ps of hold at FF where global route gave it 10. Hold is measured on the extracted
# routes and repaired where it falls under ROUTE_HOLD_MARGIN, with every placed cell locked, and only the new
# cells' nets are routed again.
define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]

proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_hold_round {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%-14s %-5s setup %+7.1f ps  hold %+7.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

read_extracted
report_hold_round "routed"

set margin $::env(ROUTE_HOLD_MARGIN)
if {[worst_slack -min -scene fast] < $margin || [worst_slack -min -scene slow] < $margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning

  # NEW CELLS
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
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

  # ROUTES OF THEIR NETS
  set nets [dict create]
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
  puts "Routing [dict size $nets] nets of [llength $added] hold buffers again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  read_extracted
  report_hold_round "hold repaired"
}
