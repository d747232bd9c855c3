name,figure,value
snoop_slice,bench_ack_latency_cycles,15
snoop_slice,bench_shared_cycles_per_kcmd,1998
snoop_slice,bench_shared_line_cycles_per_kcmd,2000
snoop_slice,bench_spread_cycles_per_kcmd,1000
snoop_slice,cell_area_um2,2262.54
snoop_slice,core_area_um2,6778.65
snoop_slice,die_area_um2,7142.1
snoop_slice,excepted_endpoints,341
snoop_slice,exceptions,7
snoop_slice,hold_slack_ns,0.009151
snoop_slice,max_delays_ns,3.47369
snoop_slice,period_ns,1.2412
snoop_slice,power_mw,35.4908
snoop_slice,setup_slack_ns,0.017821
snoop_slice,slice_aspect_ratio,1.2936
snoop_slice,synth_cells,9279
snoop_slice,timed_endpoints,14500
snoop_slice,wire_length_um,137499
snoop_top,bench_ack_latency_cycles,15
snoop_top,bench_shared_cycles_per_kcmd,1998
snoop_top,bench_shared_line_cycles_per_kcmd,2000
snoop_top,bench_spread_cycles_per_kcmd,1000
snoop_top,cell_area_um2,5164.53
snoop_top,core_area_um2,39489.2
snoop_top,die_area_um2,39696.8
snoop_top,excepted_endpoints,1286
snoop_top,exceptions,13
snoop_top,hold_slack_ns,0.008713
snoop_top,max_delays_ns,13.2412
snoop_top,period_ns,1.2412
snoop_top,power_mw,167.303
snoop_top,setup_slack_ns,0.066769
snoop_top,synth_cells,20807
snoop_top,timed_endpoints,24553
snoop_top,wire_length_um,204606
