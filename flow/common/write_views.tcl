# Abstract and timing view of the block at one corner (PPC_CORNER), from the
# placed design with estimated wires or from the routed one with its clock tree
# (PPC_ROUTED) and extracted parasitics
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(PPC_CORNER)
set routed [expr {[info exists ::env(PPC_ROUTED)] && $::env(PPC_ROUTED)}]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $::env(PPC_ODB)
set ::env(PPC_VIEWS) 1
if {$routed} { set ::clock_tree_built 1 }

# The hand-off gives the sign-off's parasitics of the corner (PPC_SPEF), read ahead
# of the constraints as the sign-off reads them. The views that the top's layout
# reads keep the router's extraction.
if {[info exists ::env(PPC_SPEF)]} {
    read_spef $::env(PPC_SPEF)
    read_sdc $::env(PPC_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(PPC_SDC)
    source $platform/setRC.tcl
    if {$routed} {
        set_propagated_clock [all_clocks]
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
}

# The view carries the block's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(PPC_VIEWS_DIR)/ppc_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(PPC_VIEWS_DIR)/ppc_slice.lef
}
