name,figure,value
snoop_slice,bench_ack_latency_cycles,15
snoop_slice,bench_shared_cycles_per_kcmd,1998
snoop_slice,bench_shared_line_cycles_per_kcmd,2000
snoop_slice,bench_spread_cycles_per_kcmd,1000
snoop_slice,cell_area_um2,2191.75
snoop_slice,core_area_um2,6778.65
snoop_slice,die_area_um2,7142.1
snoop_slice,excepted_endpoints,341
snoop_slice,exceptions,6
snoop_slice,hold_slack_ns,0.010733
snoop_slice,max_delays_ns,2.36813
snoop_slice,period_ns,1.2412
snoop_slice,power_mw,35.647
snoop_slice,setup_slack_ns,0.012258
snoop_slice,slice_aspect_ratio,1.2936
snoop_slice,synth_cells,9297
snoop_slice,timed_endpoints,14492
snoop_slice,wire_length_um,138657
snoop_slice_eco,bench_ack_latency_cycles,15
snoop_slice_eco,bench_shared_cycles_per_kcmd,1998
snoop_slice_eco,bench_shared_line_cycles_per_kcmd,2000
snoop_slice_eco,bench_spread_cycles_per_kcmd,1000
snoop_slice_eco,cell_area_um2,2191.75
snoop_slice_eco,core_area_um2,6778.65
snoop_slice_eco,die_area_um2,7142.1
snoop_slice_eco,excepted_endpoints,341
snoop_slice_eco,exceptions,6
snoop_slice_eco,hold_slack_ns,0.010661
snoop_slice_eco,max_delays_ns,2.36825
snoop_slice_eco,period_ns,1.2412
snoop_slice_eco,power_mw,35.6474
snoop_slice_eco,setup_slack_ns,0.012257
snoop_slice_eco,slice_aspect_ratio,1.2936
snoop_slice_eco,synth_cells,9286
snoop_slice_eco,timed_endpoints,14492
snoop_slice_eco,wire_length_um,138770
snoop_top,bench_ack_latency_cycles,15
snoop_top,bench_shared_cycles_per_kcmd,1998
snoop_top,bench_shared_line_cycles_per_kcmd,2000
snoop_top,bench_spread_cycles_per_kcmd,1000
snoop_top,cell_area_um2,5216.96
snoop_top,core_area_um2,39655.3
snoop_top,die_area_um2,39862.9
snoop_top,excepted_endpoints,1294
snoop_top,exceptions,13
snoop_top,hold_slack_ns,0.014003
snoop_top,max_delays_ns,13.2412
snoop_top,period_ns,1.2412
snoop_top,power_mw,169.524
snoop_top,setup_slack_ns,0.057997
snoop_top,synth_cells,21640
snoop_top,timed_endpoints,24517
snoop_top,wire_length_um,210904
snoop_top_eco,bench_ack_latency_cycles,15
snoop_top_eco,bench_shared_cycles_per_kcmd,1998
snoop_top_eco,bench_shared_line_cycles_per_kcmd,2000
snoop_top_eco,bench_spread_cycles_per_kcmd,1000
snoop_top_eco,cell_area_um2,5216.96
snoop_top_eco,core_area_um2,39655.3
snoop_top_eco,die_area_um2,39862.9
snoop_top_eco,excepted_endpoints,1294
snoop_top_eco,exceptions,13
snoop_top_eco,hold_slack_ns,0.014003
snoop_top_eco,max_delays_ns,13.2412
snoop_top_eco,period_ns,1.2412
snoop_top_eco,power_mw,169.526
snoop_top_eco,setup_slack_ns,0.057997
snoop_top_eco,synth_cells,21521
snoop_top_eco,timed_endpoints,24517
snoop_top_eco,wire_length_um,210907
