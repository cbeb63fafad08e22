# Supply grid: rails and M5 straps in the strips, M6 and M7 straps that drop onto the
# slices' M5 straps, and an M8 and M9 mesh under the bump pads

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strips
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 pairs every 4.32 um, which divides the slice row pitch (103.68 um), so every
# slice is fed at the same points of its M5 straps. The offset puts a VDD strap over
# the slice's worst spot, in the texel channel beside the SRAM pin edges. Other
# offsets left the slice's own drop at 1.08 to 1.14%.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.0 -snap_to_grid

# One more M6 pair straddles each slice's middle row. The drop analysis draws a
# block's current at the middle of its pins, so the slice's M5 between its middle
# and the nearest M6 crossing counts as the top's. The pair is placed on the M6
# tracks (0.016 um plus 0.064 um steps) without snapping, which moved it 0.13 um.
set block [ord::get_db_block]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set box [[$block findInst u_slice0] getBBox]
set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set first [expr {0.016 + 0.064 * round(($middle - 0.192 - 0.016) / 0.064)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 103.68 -offset [expr {$first - $core_y0}]

# M7 pairs every 8.64 um over the east half of each slice, where its SRAMs are,
# every 17.28 um over its west half and every 25.92 um elsewhere, which leaves
# room for the buses that cross the slices
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set dense_pitch 8.64
set sparse_pitch 25.92
set west_pitch 17.28
set dense {}
foreach slice [get_cells {u_slice0 u_slice1}] {
    set box [[$block findInst [get_full_name $slice]] getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    lappend dense [list $x0 $middle $west_pitch] [list $middle $x1 $dense_pitch]
}
set straps {}
for {set x [expr {$core_x0 + 2.0}]} {$x < $core_x1 - 2.0} {set x [expr {$x + $sparse_pitch}]} {
    set clear 1
    foreach span $dense {
        lassign $span x0 x1 pitch
        if {$x > $x0 - $sparse_pitch / 2 && $x < $x1 + $sparse_pitch / 2} { set clear 0 }
    }
    if {$clear} { lappend straps $x }
}
foreach span $dense {
    lassign $span x0 x1 pitch
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} { lappend straps $x }
}
foreach x [lsort -real $straps] {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $dense_pitch \
        -offset [expr {$x - $core_x0}] -number_of_straps 1 -snap_to_grid
}

# Mesh under the bumps: VDD and VSS straps alternate every 4.32 um, so that each
# 16 um pad covers two straps of its own net. M8 is at its widest (2.0 um) and M9
# at 3.0 um, which still leaves each pad's straps wholly under it.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.32 -pitch 8.64 -offset 2.0 -extend_to_boundary

# Vias between M6 and M7 and between M8 and M9 are spread apart, because the default
# arrays break the V6 spacing rule and the M9 cut rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -macro -cells ppc_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}
