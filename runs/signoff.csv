name,figure,value
ppc_slice,bench_hit_latency_cycles,13
ppc_slice,bench_hit_latency_cycles_ready_random,13
ppc_slice,bench_hit_latency_cycles_ready_toggle,13
ppc_slice,bench_quads_per_cycle,6
ppc_slice,bench_quads_per_ready_cycle_random,6
ppc_slice,bench_quads_per_ready_cycle_toggle,6
ppc_slice,bench_slice_quads_per_cycle,1
ppc_slice,cell_area_um2,5541.9
ppc_slice,core_area_um2,11199.2
ppc_slice,die_area_um2,11664.6
ppc_slice,excepted_endpoints,0
ppc_slice,exceptions,1
ppc_slice,hold_slack_ns,0.005226
ppc_slice,period_ns,0.833
ppc_slice,power_mw,20.371
ppc_slice,setup_slack_ns,0.028868
ppc_slice,synth_cells,28437
ppc_slice,timed_endpoints,30342
ppc_slice,wire_length_um,216393
ppc_slice_revb,bench_hit_latency_cycles,13
ppc_slice_revb,bench_hit_latency_cycles_ready_random,13
ppc_slice_revb,bench_hit_latency_cycles_ready_toggle,13
ppc_slice_revb,bench_quads_per_cycle,6
ppc_slice_revb,bench_quads_per_ready_cycle_random,6
ppc_slice_revb,bench_quads_per_ready_cycle_toggle,6
ppc_slice_revb,bench_slice_quads_per_cycle,1
ppc_slice_revb,cell_area_um2,5541.9
ppc_slice_revb,core_area_um2,11199.2
ppc_slice_revb,die_area_um2,11664.6
ppc_slice_revb,eco_cells_added,0
ppc_slice_revb,eco_cells_added_and_moved,0
ppc_slice_revb,eco_cells_moved,0
ppc_slice_revb,eco_cells_removed,0
ppc_slice_revb,eco_cells_resized,0
ppc_slice_revb,excepted_endpoints,0
ppc_slice_revb,exceptions,1
ppc_slice_revb,hold_slack_ns,0.005226
ppc_slice_revb,period_ns,0.833
ppc_slice_revb,power_mw,20.4063
ppc_slice_revb,setup_slack_ns,0.028982
ppc_slice_revb,synth_cells,28429
ppc_slice_revb,timed_endpoints,30342
ppc_slice_revb,wire_length_um,217789
ppc_top,bench_hit_latency_cycles,13
ppc_top,bench_hit_latency_cycles_ready_random,13
ppc_top,bench_hit_latency_cycles_ready_toggle,13
ppc_top,bench_quads_per_cycle,6
ppc_top,bench_quads_per_ready_cycle_random,6
ppc_top,bench_quads_per_ready_cycle_toggle,6
ppc_top,bench_slice_quads_per_cycle,1
ppc_top,cell_area_um2,10494.2
ppc_top,core_area_um2,97296
ppc_top,die_area_um2,100733
ppc_top,excepted_endpoints,350
ppc_top,exceptions,15
ppc_top,hold_slack_ns,0.007196
ppc_top,max_delays_ns,0.833
ppc_top,period_ns,0.833
ppc_top,power_mw,136.119
ppc_top,setup_slack_ns,0.005258
ppc_top,synth_cells,34679
ppc_top,timed_endpoints,70540
ppc_top,wire_length_um,926513
ppc_top_revb,bench_hit_latency_cycles,13
ppc_top_revb,bench_hit_latency_cycles_ready_random,13
ppc_top_revb,bench_hit_latency_cycles_ready_toggle,13
ppc_top_revb,bench_quads_per_cycle,6
ppc_top_revb,bench_quads_per_ready_cycle_random,6
ppc_top_revb,bench_quads_per_ready_cycle_toggle,6
ppc_top_revb,bench_slice_quads_per_cycle,1
ppc_top_revb,cell_area_um2,10494.2
ppc_top_revb,core_area_um2,97296
ppc_top_revb,die_area_um2,100733
ppc_top_revb,excepted_endpoints,350
ppc_top_revb,exceptions,15
ppc_top_revb,hold_slack_ns,0.007196
ppc_top_revb,max_delays_ns,0.833
ppc_top_revb,period_ns,0.833
ppc_top_revb,power_mw,136.331
ppc_top_revb,setup_slack_ns,0.005258
ppc_top_revb,synth_cells,34679
ppc_top_revb,timed_endpoints,70540
ppc_top_revb,wire_length_um,926513
