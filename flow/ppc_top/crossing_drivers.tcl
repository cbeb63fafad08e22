# Drivers of the nets that cross a slice
#
# A strip cell whose net reaches pins in the far half of the die (a slice of
# the far column, or the other strip) gets a buffer at the edge of its own strip
# nearest those pins, which drives them alone. No cell can stand over a slice
# or in a channel, so a repair buffer on such a net lands in the far strip and
# the wire runs there and back; the net is therefore kept from repair.

set block [ord::get_db_block]
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
source $::env(PPC_TOP_DIR)/geometry.tcl

set crossing_master BUFx6f_ASAP7_75t_L
set west_edge [expr {[lindex $column_x 0] - $slice_halo}]
set east_edge [expr {[lindex $column_x 1] + $slice_width + $slice_halo}]
set middle [expr {($west_edge + $east_edge) / 2}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc ppc_pin_xy {iterm dbu} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ppc_west {inst middle dbu} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle}
}

proc ppc_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] && ![$inst isDoNotTouch]}
}

# A buffer whose loads are slice pins, or buffers on its own side that qualify
# in turn
proc ppc_slice_feed {inst middle dbu} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    set net [$output getNet]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { return 0 }
    set side [ppc_west $inst $middle $dbu]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match u_slice* [$load getName]]} continue
        if {[ppc_is_buffer $load] && [ppc_west $load $middle $dbu] == $side
            && [ppc_slice_feed $load $middle $dbu]} continue
        return 0
    }
    return 1
}

proc ppc_feed_cone {inst} {
    set cone [list [$inst getName]]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![string match u_slice* [$load getName]]} { lappend cone {*}[ppc_feed_cone $load] }
    }
    return $cone
}

# Buffers that the timing-driven placement left in the far strip, between a
# driver in one strip and slice pins alone, take the net across the die and
# back: 925 of the 1,047 nets over the slew limit in top-route-26 ran from an
# east strip driver to such a buffer in the west strip, which then drove a fill
# pin of a west slice. They are taken out, so that the driver's own strip edge
# drives the slice pins below.
set far_feeds {}
foreach inst [$block getInsts] {
    if {![ppc_is_buffer $inst]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver isBlock]} continue
    if {[ppc_west $driver $middle $dbu] == [ppc_west $inst $middle $dbu]} continue
    if {![ppc_slice_feed $inst $middle $dbu]} continue
    lappend far_feeds {*}[ppc_feed_cone $inst]
}
# remove_buffers takes every buffer of the design when its list is empty or
# matches nothing, so the list is checked against the design first.
set far_feeds [lsort -unique $far_feeds]
if {[llength $far_feeds] > 0} {
    if {[llength [get_cells -quiet $far_feeds]] != [llength $far_feeds]} {
        error "crossing drivers: buffers to take out do not all match by name"
    }
    remove_buffers {*}$far_feeds
}
puts "crossing drivers: [llength $far_feeds] buffers taken out of the far strip"

set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set driver_inst [$driver getInst]
    if {[$driver_inst isBlock]} continue
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match ICG* $driver_master] || [string match TIE* $driver_master]} continue
    if {[lsearch -exact [lmap load $loads { [$load getMTerm] getName }] CLK] >= 0} continue
    lappend crossing_nets [list $net $driver $loads]
}

set inserted 0
foreach entry $crossing_nets {
    lassign $entry net driver loads
    set driver_west [expr {[lindex [ppc_pin_xy $driver $dbu] 0] < $middle}]
    set far {}
    set sum_y 0.0
    foreach load $loads {
        lassign [ppc_pin_xy $load $dbu] x y
        if {($x < $middle) != $driver_west} {
            lappend far $load
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $far] == 0} continue

    set x [expr {$driver_west ? $west_edge - 1.5 : $east_edge + 0.5}]
    set y [expr {min(max($sum_y / [llength $far], $core_y0), $core_y1 - 0.27)}]
    set pins [lmap load $far { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $crossing_master -load_pins $pins -location [list $x $y] \
        -buffer_name crossing_$inserted -net_name crossing_${inserted}_net]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    incr inserted
}
puts "crossing drivers: $inserted"
