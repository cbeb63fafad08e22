# Read a saved stage with both corners' libraries, its constraints and the wire
# values; a routed stage (PPC_ROUTED) is timed on its clock tree and extracted
# parasitics
set platform /opt/orfs/flow/platforms/asap7
set routed [expr {[info exists ::env(PPC_ROUTED)] && $::env(PPC_ROUTED)}]
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PPC_ODB)
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(PPC_SDC)
source $platform/setRC.tcl
if {$routed} { set_propagated_clock [all_clocks] }
