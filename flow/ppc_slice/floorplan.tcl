# ppc_slice floorplan: SRAMs round the texel channel, halos, blockages, pins, scan swap

source $::env(PPC_ROOT)/flow/common/pin_groups.tcl
source $::env(PPC_ROOT)/flow/common/scan_swap.tcl

source $::env(PPC_ROOT)/flow/ppc_slice/geometry.tcl

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set plan [ppc_slice_geometry]
dict with plan {}

# SRAMs, in name order: bank 0 and 1 in the north row, 2 and 3 in the south row
set by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { dict set by_name [$inst getName] $inst }
}
set srams [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $srams] != 4} { error "expected 4 SRAMs, found [llength $srams]" }

# All signal pins face the channel: the west column is mirrored, and the east
# column stands flush with the core. The two rows stand one M4 period apart,
# because pins at the corners of abutted macros left the router no room.
set places [list \
    [list $west_x [expr {$top_y - $sram_height}] MY] \
    [list $east_x [expr {$top_y - $sram_height}] R0] \
    [list $west_x $bottom_y MY] \
    [list $east_x $bottom_y R0]]
foreach inst $srams place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
    $inst setPlacementStatus FIRM
    set halo [expr {round($::env(MACRO_HALO_UM) * $scale)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "SRAM [$inst getName] at $x $y $orient"
}

set channel_right $east_x
set channel_top $top_y
set channel_bottom $bottom_y
puts [format "Texel channel %.3f um wide, x %.3f to %.3f, y %.3f to %.3f" \
    [expr {$channel_right - $channel_left}] $channel_left $channel_right $channel_bottom $channel_top]

# The 552 SRAM pins and the fill wires fan out at both ends of the channel. Soft
# blockages keep logic out of the mouths, so that the router finds room there.
create_blockage -soft -region [list $channel_left $channel_top $channel_right [expr {$channel_top + $mouth}]]
create_blockage -soft -region [list $channel_left [expr {$channel_bottom - $mouth}] $channel_right $channel_bottom]

# Room for the spare cells at the channel, which come in after global placement. A
# partial blockage would also cover the taps there, which detailed placement refuses.
lassign [dict get $spare_sites texel] x y
create_blockage -soft -region [list [expr {$x - 4}] [expr {$y - 2}] [expr {$x + 4}] [expr {$y + 2}]]

# pins: lanes on the west edge, fills and then misses on the north edge of the east
# half, table writes and status on the north edge of the west half, scan and clock south
set east_half [expr {$width / 2}]
ppc_place_pin_group {req_*} west [expr {0.58 * $height}] [expr {$height - 6.0}]
ppc_place_pin_group {rst_n} west [expr {0.54 * $height}] [expr {0.54 * $height}]
ppc_place_pin_group {rsp_*} west [expr {0.18 * $height}] [expr {0.50 * $height}]
ppc_place_pin_group {ctl_* sts_idle} north [expr {0.20 * $width}] [expr {0.45 * $width}]
ppc_place_pin_group {fill_*} north [expr {$east_half + 0.5}] [expr {$width - 6.0}]
ppc_place_pin_group {miss_*} north [expr {$width - 5.5}] [expr {$width - 1.5}]
for {set i 0} {$i < 8} {incr i} {
    set x [expr {($i + 0.5) * $width / 8}]
    ppc_place_pin_group [list "scan_in\[$i\]"] south [expr {$x - 1.0}] [expr {$x - 1.0}]
    ppc_place_pin_group [list "scan_out\[$i\]"] south [expr {$x + 1.0}] [expr {$x + 1.0}]
}
ppc_place_pin_group {scan_en} south [expr {$east_half - 3.0}] [expr {$east_half - 3.0}]

# The clock enters every slice at the same place: the middle of the south edge.
ppc_place_pin_group {clk} south $east_half $east_half
ppc_check_pins_placed

ppc_scan_swap scan_en
