name,figure,value
l1_bank,bench_cycles,5450
l1_bank,bench_hit_accepts_per_cycle,1
l1_bank,bench_hit_returns_per_cycle,1
l1_bank,bench_l0_hit_latency_cycles,3
l1_bank,bench_l1_hit_latency_cycles,10
l1_bank,cell_area_um2,3512.56
l1_bank,core_area_um2,10726.2
l1_bank,die_area_um2,10839.1
l1_bank,excepted_endpoints,0
l1_bank,exceptions,2
l1_bank,hold_slack_ns,0.00914
l1_bank,period_ns,0.909
l1_bank,power_mw,34.5221
l1_bank,setup_slack_ns,0.037966
l1_bank,synth_cells,17608
l1_bank,timed_endpoints,20844
l1_bank,wire_length_um,114082
