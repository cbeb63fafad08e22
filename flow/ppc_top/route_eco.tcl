# Hold and the last setup misses after detailed routing, on extracted wires.
# Only the nets that this changes are routed again.
set ::clock_tree_built 1
source $::env(PPC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

global_route -start_incremental

repair_timing -hold -hold_margin $::env(PPC_ROUTE_HOLD_MARGIN) -setup_margin 0

# The tracker pins' paths carry hold buffers, which setup repair must keep.
repair_timing -setup -setup_margin $::env(PPC_ROUTE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(PPC_MIN_LAYER) -top_routing_layer $::env(PPC_MAX_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
