# Netlists of a routed level
set level $::env(PPC_LEVEL)
set out $::env(PPC_HANDOFF_DIR)
file mkdir $out/netlist

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(PPC_ODB)

# netlist for timing and equivalence, and one with supplies and physical cells for LVS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist/$level.v
write_verilog -include_pwr_gnd $out/netlist/${level}_physical.v
