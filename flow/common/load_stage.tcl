# Read a saved stage with both corners' libraries, the wire values and its
# constraints; a routed stage (PPC_ROUTED) is timed on its clock tree and
# extracted parasitics. The wires come before the constraints, which pick the
# register nearest the mean clock arrival for the port budgets when they are read.
set platform /opt/orfs/flow/platforms/asap7
set routed [expr {[info exists ::env(PPC_ROUTED)] && $::env(PPC_ROUTED)}]
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PPC_ODB)
source $platform/setRC.tcl
if {$routed} {
    set ::clock_tree_built 1
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
read_sdc $::env(PPC_SDC)
if {$routed} { set_propagated_clock [all_clocks] }
