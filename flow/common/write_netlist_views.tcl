# Netlists and extracted parasitics of a routed level
set platform /opt/orfs/flow/platforms/asap7
set level $::env(PPC_LEVEL)
set out $::env(PPC_HANDOFF_DIR)
file mkdir $out/netlist $out/spef

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(PPC_ODB)

# netlist for timing and equivalence, and one with supplies and physical cells for LVS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/netlist/$level.v
write_verilog -include_pwr_gnd $out/netlist/${level}_physical.v

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/spef/$level.spef
