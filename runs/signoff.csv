name,figure,value
tdec_front,bench_decode_mbps,241
tdec_front,bench_exchange_latency_cycles,3
tdec_front,bench_half_iteration_cycles,1697
tdec_front,cell_area_um2,4533.16
tdec_front,core_area_um2,10070.7
tdec_front,die_area_um2,10607.6
tdec_front,excepted_endpoints,0
tdec_front,exceptions,2
tdec_front,hold_slack_ns,0.004661
tdec_front,period_ns,1.25
tdec_front,power_mw,15.2684
tdec_front,setup_slack_ns,0.006491
tdec_front,synth_cells,29476
tdec_front,timed_endpoints,18896
tdec_front,wire_length_um,182341
