# Global route of a saved layout from scratch, as a measure of its congestion.
# The detailed wires are taken off in this session only, so that every net
# is routed again; nothing is written back.
set platform $::env(PLATFORM_DIR)
read_db $::env(PPC_ODB)
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $platform/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(PPC_CONGESTION_REPORT) -verbose
