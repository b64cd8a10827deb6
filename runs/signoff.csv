name,figure,value
espoo_tex,bench_cycles,5450
espoo_tex,bench_hit_accepts_per_cycle,1
espoo_tex,bench_hit_returns_per_cycle,1
espoo_tex,bench_l0_hit_latency_cycles,3
espoo_tex,bench_l1_farthest_bank,3
espoo_tex,bench_l1_hit_latency_cycles,10
espoo_tex,bench_l1_hit_latency_cycles_bank0,10
espoo_tex,bench_l1_hit_latency_cycles_bank1,10
espoo_tex,bench_l1_hit_latency_cycles_bank2,10
espoo_tex,bench_l1_hit_latency_cycles_bank3,10
espoo_tex,bench_l1_hit_latency_cycles_farthest,10
espoo_tex,cell_area_um2,3821.48
espoo_tex,core_area_um2,54648.2
espoo_tex,die_area_um2,57223.6
espoo_tex,excepted_endpoints,857
espoo_tex,exceptions,15
espoo_tex,hold_slack_ns,0.009817
espoo_tex,max_delays_ns,13.068
espoo_tex,period_ns,0.909
espoo_tex,power_mw,126.823
espoo_tex,setup_slack_ns,0.071035
espoo_tex,synth_cells,14133
espoo_tex,timed_endpoints,25976
espoo_tex,wire_length_um,510669
espoo_tex_eco2,bench_cycles,5450
espoo_tex_eco2,bench_hit_accepts_per_cycle,1
espoo_tex_eco2,bench_hit_returns_per_cycle,1
espoo_tex_eco2,bench_l0_hit_latency_cycles,3
espoo_tex_eco2,bench_l1_farthest_bank,3
espoo_tex_eco2,bench_l1_hit_latency_cycles,10
espoo_tex_eco2,bench_l1_hit_latency_cycles_bank0,10
espoo_tex_eco2,bench_l1_hit_latency_cycles_bank1,10
espoo_tex_eco2,bench_l1_hit_latency_cycles_bank2,10
espoo_tex_eco2,bench_l1_hit_latency_cycles_bank3,10
espoo_tex_eco2,bench_l1_hit_latency_cycles_farthest,10
espoo_tex_eco2,cell_area_um2,3856.73
espoo_tex_eco2,core_area_um2,54648.2
espoo_tex_eco2,die_area_um2,57223.6
espoo_tex_eco2,excepted_endpoints,853
espoo_tex_eco2,exceptions,15
espoo_tex_eco2,hold_slack_ns,0.00925
espoo_tex_eco2,max_delays_ns,13.068
espoo_tex_eco2,period_ns,0.909
espoo_tex_eco2,power_mw,169.265
espoo_tex_eco2,setup_slack_ns,0.079544
espoo_tex_eco2,synth_cells,13976
espoo_tex_eco2,timed_endpoints,25960
espoo_tex_eco2,wire_length_um,501979
l1_bank,bench_cycles,5450
l1_bank,bench_hit_accepts_per_cycle,1
l1_bank,bench_hit_returns_per_cycle,1
l1_bank,bench_l0_hit_latency_cycles,3
l1_bank,bench_l1_farthest_bank,3
l1_bank,bench_l1_hit_latency_cycles,10
l1_bank,bench_l1_hit_latency_cycles_bank0,10
l1_bank,bench_l1_hit_latency_cycles_bank1,10
l1_bank,bench_l1_hit_latency_cycles_bank2,10
l1_bank,bench_l1_hit_latency_cycles_bank3,10
l1_bank,bench_l1_hit_latency_cycles_farthest,10
l1_bank,cell_area_um2,3619.89
l1_bank,core_area_um2,10726.2
l1_bank,die_area_um2,10839.1
l1_bank,excepted_endpoints,0
l1_bank,exceptions,2
l1_bank,hold_slack_ns,0.012469
l1_bank,period_ns,0.909
l1_bank,power_mw,24.9616
l1_bank,setup_slack_ns,0.046509
l1_bank,synth_cells,17712
l1_bank,timed_endpoints,20860
l1_bank,wire_length_um,121819
