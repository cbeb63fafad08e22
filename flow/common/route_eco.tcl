# Hold after detailed routing. The SRAMs' 50 ps hold reads worse on extracted
# wires than on the global-route estimate, so the last misses are repaired on
# the routed design, and only the nets that this changes are routed again.
set ::clock_tree_built 1
source $::env(PPC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

global_route -start_incremental

repair_timing -hold -hold_margin $::env(PPC_ROUTE_HOLD_MARGIN) -setup_margin 0
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(PPC_MIN_LAYER) -top_routing_layer $::env(PPC_MAX_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
