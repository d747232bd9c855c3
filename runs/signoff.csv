name,figure,value
snoop_slice,bench_ack_latency_cycles,15
snoop_slice,bench_shared_cycles_per_kcmd,1998
snoop_slice,bench_shared_line_cycles_per_kcmd,2000
snoop_slice,bench_spread_cycles_per_kcmd,1000
snoop_slice,cell_area_um2,2225.59
snoop_slice,core_area_um2,6778.65
snoop_slice,die_area_um2,7142.1
snoop_slice,excepted_endpoints,341
snoop_slice,exceptions,6
snoop_slice,hold_slack_ns,0.008967
snoop_slice,max_delays_ns,2.40128
snoop_slice,period_ns,1.2412
snoop_slice,power_mw,35.4887
snoop_slice,setup_slack_ns,0.011726
snoop_slice,slice_aspect_ratio,1.2936
snoop_slice,synth_cells,9274
snoop_slice,timed_endpoints,14500
snoop_slice,wire_length_um,136754
snoop_top,bench_ack_latency_cycles,15
snoop_top,bench_shared_cycles_per_kcmd,1998
snoop_top,bench_shared_line_cycles_per_kcmd,2000
snoop_top,bench_spread_cycles_per_kcmd,1000
snoop_top,cell_area_um2,5190.68
snoop_top,core_area_um2,39655.3
snoop_top,die_area_um2,39862.9
snoop_top,excepted_endpoints,1302
snoop_top,exceptions,13
snoop_top,hold_slack_ns,0.001187
snoop_top,max_delays_ns,13.2412
snoop_top,period_ns,1.2412
snoop_top,power_mw,25.8655
snoop_top,setup_slack_ns,0.069678
snoop_top,synth_cells,21373
snoop_top,timed_endpoints,24553
snoop_top,wire_length_um,201388
