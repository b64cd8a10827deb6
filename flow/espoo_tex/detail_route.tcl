# ROUTING GATE
# Detailed routing takes most of the run, so it starts only from a global route that nearly meets setup at SS.
# A global route with overflow has already stopped the flow.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set slack [worst_slack -max -scene slow]
if {$slack < $::env(GRT_SETUP_LIMIT)} {
  error [format "setup at global route misses by %.1f ps at SS, more than the %s ps allowed before detailed routing" \
    [expr {-$slack}] [expr {-$::env(GRT_SETUP_LIMIT)}]]
}
puts [format "Setup at global route %.1f ps at SS: routing in detail" $slack]
