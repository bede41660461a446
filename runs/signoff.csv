name,figure,value
tdec_front,bench_decode_mbps,241
tdec_front,bench_exchange_latency_cycles,3
tdec_front,bench_half_iteration_cycles,1697
tdec_front,cell_area_um2,4391.44
tdec_front,core_area_um2,10070.7
tdec_front,die_area_um2,10607.6
tdec_front,excepted_endpoints,0
tdec_front,exceptions,2
tdec_front,hold_slack_ns,0.004629
tdec_front,period_ns,1.25
tdec_front,power_mw,15.5925
tdec_front,setup_slack_ns,0.044317
tdec_front,synth_cells,29583
tdec_front,timed_endpoints,22348
tdec_front,wire_length_um,177360
tdec_slice,bench_decode_mbps,241
tdec_slice,bench_exchange_latency_cycles,3
tdec_slice,bench_half_iteration_cycles,1697
tdec_slice,cell_area_um2,11122.2
tdec_slice,core_area_um2,26133.3
tdec_slice,die_area_um2,26848.4
tdec_slice,excepted_endpoints,0
tdec_slice,exceptions,2
tdec_slice,hold_slack_ns,0.004831
tdec_slice,period_ns,1.25
tdec_slice,power_mw,44.8143
tdec_slice,setup_slack_ns,0.003942
tdec_slice,synth_cells,63675
tdec_slice,timed_endpoints,53465
tdec_slice,wire_length_um,523162
tdec_top,bench_decode_mbps,241
tdec_top,bench_exchange_latency_cycles,3
tdec_top,bench_half_iteration_cycles,1697
tdec_top,cell_area_um2,1890.37
tdec_top,core_area_um2,131038
tdec_top,die_area_um2,132926
tdec_top,excepted_endpoints,4698
tdec_top,exceptions,8
tdec_top,hold_slack_ns,0.005081
tdec_top,max_delays_ns,11.25
tdec_top,period_ns,1.25
tdec_top,power_mw,199.352
tdec_top,setup_slack_ns,0.050683
tdec_top,synth_cells,11049
tdec_top,timed_endpoints,13159
tdec_top,wire_length_um,164908
