name,figure,value
lomond_pcp,bench_b_gate_end_ns,393121
lomond_pcp,bench_b_gate_start_ns,311201
lomond_pcp,bench_half_pair_cycles,16339
lomond_pcp,bench_idle_end_ns,173294
lomond_pcp,bench_idle_start_ns,23294
lomond_pcp,bench_mbist_us,234
lomond_pcp,bench_pair_cycles,21802
lomond_pcp,cell_area_um2,1.17831e+06
lomond_pcp,core_area_um2,3.41677e+06
lomond_pcp,die_area_um2,6.6049e+06
lomond_pcp,excepted_endpoints,2594
lomond_pcp,exceptions,19
lomond_pcp,hold_slack_ns,0.10687
lomond_pcp,max_delays_ns,88.695
lomond_pcp,multicycles,3
lomond_pcp,period_ns,8.695
lomond_pcp,power_mw,76.9421
lomond_pcp,setup_slack_ns,0.206509
lomond_pcp,synth_cells,46224
lomond_pcp,timed_endpoints,74723
lomond_pcp,wire_length_um,3.64688e+06
