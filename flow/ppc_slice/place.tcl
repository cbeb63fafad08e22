# ppc_slice after global placement: spare cells, then the scan chains

source $::env(PPC_ROOT)/flow/common/spare_cells.tcl
source $::env(PPC_ROOT)/flow/common/scan_stitch.tcl
source $::env(PPC_ROOT)/flow/ppc_slice/geometry.tcl

# Spares at the south mouth of the texel channel, where the floorplan left room, and
# amid the MSHRs and miss port as placed. Each group has gates of several kinds and
# scan flops.
set spare_mix {NAND2x1 14 NOR2x1 14 INVx1 14 AND2x2 10 OR2x2 10 XOR2x1 8 AO22x1 10 OAI21x1 10 AOI21x1 10 MAJx2 6 BUFx2 8 SDFHx1 5}
set texel [dict get [ppc_slice_geometry] spare_sites texel]
ppc_add_spares texel $texel $spare_mix
ppc_add_spares miss [ppc_centroid {u_miss_unit.u_mshr_file.* u_miss_unit.u_miss_port.*} $texel] $spare_mix

# supply pins of the new cells
global_connect

ppc_scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $::env(REPORTS_DIR)/scan_chains.rpt $::env(PPC_SCAN_ORDER)

# scan outputs buffered at the pins
set block [ord::get_db_block]
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
    ppc_buffer_output $block "scan_out\[$i\]" BUFx2_ASAP7_75t_L
}
global_connect
