name,figure,value
snoop_slice,bench_ack_latency_cycles,15
snoop_slice,bench_shared_cycles_per_kcmd,1998
snoop_slice,bench_shared_line_cycles_per_kcmd,2000
snoop_slice,bench_spread_cycles_per_kcmd,1000
snoop_slice,cell_area_um2,2236.57
snoop_slice,core_area_um2,6778.65
snoop_slice,die_area_um2,7142.1
snoop_slice,excepted_endpoints,341
snoop_slice,exceptions,6
snoop_slice,hold_slack_ns,0.009803
snoop_slice,max_delays_ns,2.40718
snoop_slice,period_ns,1.2412
snoop_slice,power_mw,35.7332
snoop_slice,setup_slack_ns,0.015593
snoop_slice,slice_aspect_ratio,1.2936
snoop_slice,synth_cells,9286
snoop_slice,timed_endpoints,14492
snoop_slice,wire_length_um,139054
snoop_top,bench_ack_latency_cycles,15
snoop_top,bench_shared_cycles_per_kcmd,1998
snoop_top,bench_shared_line_cycles_per_kcmd,2000
snoop_top,bench_spread_cycles_per_kcmd,1000
snoop_top,cell_area_um2,5232.53
snoop_top,core_area_um2,39655.3
snoop_top,die_area_um2,39862.9
snoop_top,excepted_endpoints,1294
snoop_top,exceptions,13
snoop_top,hold_slack_ns,0.004508
snoop_top,max_delays_ns,13.2412
snoop_top,period_ns,1.2412
snoop_top,power_mw,170.053
snoop_top,setup_slack_ns,0.114034
snoop_top,synth_cells,21689
snoop_top,timed_endpoints,24517
snoop_top,wire_length_um,208121
