# ppc_slice floorplan figures in um, from the die and the flow settings

proc ppc_slice_geometry {} {
    set block [ord::get_db_block]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster fakeram7_128x64]
    set sram_width [expr {[$master getWidth] / $scale}]
    set sram_height [expr {[$master getHeight] / $scale}]
    set width [expr {[$die xMax] / $scale}]
    set height [expr {[$die yMax] / $scale}]

    # Columns snap to 0.432 um (M5 tracks and sites) and rows to 2.16 um, so that the
    # SRAM pins, which stand 0.144 um apart, land on M4 tracks.
    set east_x [expr {floor(([$core xMax] / $scale - $sram_width) / 0.432) * 0.432}]
    set west_x [expr {floor(($east_x - $::env(SLICE_CHANNEL_UM) - $sram_width) / 0.432 + 1e-6) * 0.432}]
    set top_y [expr {floor(($height - $::env(SLICE_NORTH_BAND_UM)) / 2.16 + 1e-6) * 2.16}]
    set bottom_y [expr {$top_y - 2 * $sram_height - $::env(SLICE_SRAM_GAP_UM)}]
    set channel_left [expr {$west_x + $sram_width}]
    set mouth 3.0

    dict create width $width height $height sram_width $sram_width sram_height $sram_height \
        west_x $west_x east_x $east_x top_y $top_y bottom_y $bottom_y mouth $mouth \
        channel_left $channel_left channel_right $east_x \
        spare_sites [list texel [list [expr {($channel_left + $east_x) / 2}] [expr {$bottom_y - $mouth - 3.0}]]]
}
