name,figure,value
lomond_pcp,bench_b_gate_end_ns,393121
lomond_pcp,bench_b_gate_start_ns,311201
lomond_pcp,bench_half_pair_cycles,16339
lomond_pcp,bench_idle_end_ns,173294
lomond_pcp,bench_idle_start_ns,23294
lomond_pcp,bench_mbist_us,234
lomond_pcp,bench_pair_cycles,21802
lomond_pcp,cell_area_um2,1.16752e+06
lomond_pcp,core_area_um2,3.4027e+06
lomond_pcp,die_area_um2,6.6049e+06
lomond_pcp,excepted_endpoints,2570
lomond_pcp,exceptions,19
lomond_pcp,hold_slack_ns,0.01827
lomond_pcp,max_delays_ns,88.695
lomond_pcp,multicycles,3
lomond_pcp,period_ns,8.695
lomond_pcp,power_mw,76.1496
lomond_pcp,setup_slack_ns,0.382031
lomond_pcp,synth_cells,46163
lomond_pcp,timed_endpoints,74695
lomond_pcp,wire_length_um,3.63794e+06
