# Slice placement: lane i in row i/2 and column i mod 2, all in R0 so that every
# slice's clock pin sits at the same place

set block [ord::get_db_block]
set master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
source $::env(PPC_TOP_DIR)/geometry.tcl

foreach slice [get_cells u_slice*] {
    set name [get_full_name $slice]
    set lane [string range $name end end]
    set location [list [lindex $column_x [expr {$lane % 2}]] [lindex $row_y [expr {$lane / 2}]]]
    place_macro -macro_name $name -location $location -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# floorplan figures
set figures [open $::env(REPORTS_DIR)/floorplan_figures.txt w]
puts $figures [format "die            %.3f x %.3f um" $die_width $die_height]
puts $figures [format "aspect ratio   %.3f" $aspect_ratio]
puts $figures [format "slice          %.3f x %.3f um" $slice_width $slice_height]
puts $figures [format "channels       %.3f um between columns, %.3f um between rows" $channel_x $channel_y]
puts $figures [format "strips         %.3f um west, %.3f um east, %.3f um of rows cut beside each slice" $west_rows $east_rows $slice_halo]
close $figures
puts [exec cat $::env(REPORTS_DIR)/floorplan_figures.txt]

# Every flop of the strips becomes a scan flop; the chains are stitched later.
source $::env(PPC_ROOT)/flow/common/scan_swap.tcl
ppc_scan_swap scan_en

# Until the top's chains are stitched, each scan input takes its own flop's
# output, so that no input is left open; with scan_en low it is not read.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} continue
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} continue
    $scan_input connect $output_net
}
