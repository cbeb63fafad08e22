# Constraints of one mode (PPC_MODE) as the routed level reads them
set platform /opt/orfs/flow/platforms/asap7
set level $::env(PPC_LEVEL)
set mode $::env(PPC_MODE)
set out $::env(PPC_SDC_DIR)
file mkdir $out

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(PPC_ODB)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The port budgets are resolved against this layout's tree, so the SDC is read
# after the wires and written with the reference pins that it chose.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/${level}_$mode.sdc
