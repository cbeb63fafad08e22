# Pin regions: each tracker lane on the west edge beside its slice row, the memory
# port on the east edge, everything else on the south edge

set block [ord::get_db_block]
proc ports_named {block pattern} {
    lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]
}

# tracker lanes, two to a slice row, the even lane on the south half
set lane_fields {
    trk_req_valid 1 trk_req_ready 1 trk_req_track 8 trk_req_image 2 trk_req_level 3
    trk_req_x 20 trk_req_y 20 trk_rsp_valid 1 trk_rsp_ready 1 trk_rsp_track 8
    trk_rsp_sample 16 trk_rsp_outside 1
}
foreach lane {0 1 2 3 4 5} {
    set row_slice [[$block findInst u_slice[expr {$lane - $lane % 2}]] getBBox]
    set y0 [ord::dbu_to_microns [$row_slice yMin]]
    set y1 [ord::dbu_to_microns [$row_slice yMax]]
    set middle [expr {($y0 + $y1) / 2}]
    if {$lane % 2} { set y0 $middle } else { set y1 $middle }
    set names {}
    foreach {field width} $lane_fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$field\[[expr {$lane * $width + $bit}]\]"
        }
    }
    set_io_pin_constraint -pin_names $names -region left:$y0-$y1
}

# The memory port faces the middle slice row, where the AXI unit, the coalescer
# and the broadcast register sit, so that its pin registers stay beside it.
set middle_row [[$block findInst u_slice3] getBBox]
set memory_y0 [ord::dbu_to_microns [$middle_row yMin]]
set memory_y1 [ord::dbu_to_microns [$middle_row yMax]]
set_io_pin_constraint -pin_names [ports_named $block axi_*] -region right:$memory_y0-$memory_y1

# The register port and its clock and reset sit under the bridge at the south end of
# the east strip, the test ports and rst_n under the west column.
set east_column [[$block findInst u_slice1] getBBox]
set west_column [[$block findInst u_slice0] getBBox]
set die [$block getDieArea]
set register_ports [concat [ports_named $block cfg_*] clk_cfg rst_cfg_n scan_cfg_in scan_cfg_out]
set register_x0 [ord::dbu_to_microns [expr {([$east_column xMin] + [$east_column xMax]) / 2}]]
set_io_pin_constraint -pin_names $register_ports -region bottom:$register_x0-[ord::dbu_to_microns [$die xMax]]
set test_ports [concat [ports_named $block scan_in*] [ports_named $block scan_out*] scan_en rst_n]
set_io_pin_constraint -pin_names $test_ports -region bottom:0-[ord::dbu_to_microns [$west_column xMax]]

# clk comes up the channel between the two slice columns
set clock_x [ord::dbu_to_microns [expr {([$west_column xMax] + [$east_column xMin]) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
