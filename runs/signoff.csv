name,figure,value
ppc_slice,bench_hit_latency_cycles,13
ppc_slice,bench_quads_per_cycle,6
ppc_slice,bench_slice_quads_per_cycle,1
ppc_slice,cell_area_um2,5371.39
ppc_slice,core_area_um2,11199.2
ppc_slice,die_area_um2,11664.6
ppc_slice,excepted_endpoints,0
ppc_slice,exceptions,1
ppc_slice,hold_slack_ns,0.004931
ppc_slice,period_ns,0.833
ppc_slice,power_mw,32.9079
ppc_slice,setup_slack_ns,0.026939
ppc_slice,synth_cells,26734
ppc_slice,timed_endpoints,30342
ppc_slice,wire_length_um,207721
