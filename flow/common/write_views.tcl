# Abstract and timing view of a placed block at one corner (PPC_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(PPC_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $::env(PPC_ODB)
set ::env(PPC_VIEWS) 1
read_sdc $::env(PPC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The view carries the block's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(PPC_VIEWS_DIR)/ppc_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(PPC_VIEWS_DIR)/ppc_slice.lef
}
