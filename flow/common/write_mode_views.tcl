# Constraints of one mode (PPC_MODE) as the routed level reads them, on the
# sign-off's parasitics of the slow corner (PPC_SPEF)
set level $::env(PPC_LEVEL)
set mode $::env(PPC_MODE)
set out $::env(PPC_SDC_DIR)
file mkdir $out

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(PPC_ODB)
read_spef $::env(PPC_SPEF)

# The port budgets are resolved against this layout's tree, so the SDC is read
# after the wires and written with the reference pins that it chose.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/${level}_$mode.sdc
