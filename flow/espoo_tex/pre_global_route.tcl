source [file join [file dirname [info script]] balance_clock.tcl]

# LAYERS
# Clock nets that reach no register or macro, the trunk and the upper levels of the tree, run on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# The spine buses, the trunk and the hold buffers of the spine hops crowd the horizontal tracks along the spine,
# where the platform's reserve of a quarter of each layer left 50 to 200 gcell edges over capacity after repair,
# and reserves of 10 to 15 % still left one to five. The reserve is 5 % on every layer.
set_global_routing_layer_adjustment M2-M7 0.05

# SPINE BUS LAYERS
# The spine buses take any layer from M2 to M7. Held to M6 and M7 (2,091 nets longer than 60 um), they took the
# tracks of the clock trunk and the upper tree levels there: at global route the mean clock arrival rose by
# 90 ps, skew reached 59 ps and setup missed by 120 ps. Free, the same run met setup by 15 ps with 29 ps of skew.

# BALANCE ON ROUTES
# On their global routes the long trees of the spine came out 20 ps later than the placement's estimate had
# them, which put registers at the ends of scan chains there 40 ps off the mean. The branches are evened out
# again on a first global route, ahead of the flow's own route and repair, which then mends what the new delay
# buffers change.
set_propagated_clock [all_clocks]
global_route -congestion_iterations 50
estimate_parasitics -global_routing
global_route -start_incremental
set update {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
balance_clock $update

# The first round's reroute moved the west block's tree up to 17 ps later than the target it had set, so a
# second round measures again and evens the others out against the new latest branch.
balance_clock $update
detailed_placement
global_route -end_incremental
