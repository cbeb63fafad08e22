name,figure,value
ppc_slice,bench_hit_latency_cycles,13
ppc_slice,bench_quads_per_cycle,6
ppc_slice,bench_slice_quads_per_cycle,1
ppc_slice,cell_area_um2,5274.46
ppc_slice,core_area_um2,11199.2
ppc_slice,die_area_um2,11664.6
ppc_slice,excepted_endpoints,0
ppc_slice,exceptions,1
ppc_slice,hold_slack_ns,0.004216
ppc_slice,period_ns,0.833
ppc_slice,power_mw,32.8674
ppc_slice,setup_slack_ns,0.023141
ppc_slice,synth_cells,26731
ppc_slice,timed_endpoints,30342
ppc_slice,wire_length_um,205687
ppc_top,bench_hit_latency_cycles,13
ppc_top,bench_quads_per_cycle,6
ppc_top,bench_slice_quads_per_cycle,1
ppc_top,cell_area_um2,11633
ppc_top,core_area_um2,97296
ppc_top,die_area_um2,100733
ppc_top,excepted_endpoints,350
ppc_top,exceptions,15
ppc_top,hold_slack_ns,0.0062
ppc_top,max_delays_ns,0.833
ppc_top,period_ns,0.833
ppc_top,power_mw,211.782
ppc_top,setup_slack_ns,-0.03119
ppc_top,synth_cells,34679
ppc_top,timed_endpoints,70538
ppc_top,wire_length_um,1.42086e+06
