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

# The edge drivers are BUFx6f, or the cell that PPC_CROSSING_CELL names.
# top-route-48, with BUFx12f_SL, was stopped, and the flow leaves it unset: the
# stronger buffer goes in after routing, on the nets that need it (route_eco.tcl).
set crossing_master BUFx6f_ASAP7_75t_L
if {[info exists ::env(PPC_CROSSING_CELL)] && $::env(PPC_CROSSING_CELL) ne ""} {
    set crossing_master $::env(PPC_CROSSING_CELL)
}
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

# A bus that the slices of both columns share (fill data, control writes) also
# reaches the near slice through buffers that placement put in the driver's own
# strip. With PPC_SHARED_CROSSING those come out too, so that one edge driver
# below takes the bus to both slices of a row.
proc ppc_cone_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match u_slice* [$load getName]]} {
            lappend pins $iterm
        } else {
            lappend pins {*}[ppc_cone_pins $load]
        }
    }
    return $pins
}
set shared_feeds 0
if {$::env(PPC_SHARED_CROSSING)} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        set cones {}
        set sides {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match u_slice* [$load getName]]} {
                lappend sides [expr {[lindex [ppc_pin_xy $iterm $dbu] 0] < $middle}]
            } elseif {[ppc_is_buffer $load] && [ppc_slice_feed $load $middle $dbu]} {
                lappend cones $load
                foreach pin [ppc_cone_pins $load] {
                    lappend sides [expr {[lindex [ppc_pin_xy $pin $dbu] 0] < $middle}]
                }
            }
        }
        if {[llength $cones] == 0 || [llength [lsort -unique $sides]] < 2} continue
        foreach cone $cones {
            set names [ppc_feed_cone $cone]
            incr shared_feeds [llength $names]
            lappend far_feeds {*}$names
        }
    }
}
puts "crossing drivers: $shared_feeds buffers of shared buses taken out"
# remove_buffers takes every buffer of the design when its list is empty or
# matches nothing, so the list is checked against the design first.
set far_feeds [lsort -unique $far_feeds]
if {[llength $far_feeds] > 0} {
    if {[llength [get_cells -quiet $far_feeds]] != [llength $far_feeds]} {
        error "crossing drivers: buffers to take out do not all match by name"
    }
    remove_buffers {*}$far_feeds
}
puts "crossing drivers: [llength $far_feeds] buffers taken out between drivers and slice pins"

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

set planned {}
foreach entry $crossing_nets {
    lassign $entry net driver loads
    set driver_west [expr {[lindex [ppc_pin_xy $driver $dbu] 0] < $middle}]
    set far {}
    set near_slice {}
    set sum_y 0.0
    foreach load $loads {
        lassign [ppc_pin_xy $load $dbu] x y
        if {($x < $middle) != $driver_west} {
            lappend far $load
            set sum_y [expr {$sum_y + $y}]
        } elseif {[string match u_slice* [[$load getInst] getName]]} {
            lappend near_slice $load
        }
    }
    if {[llength $far] == 0} continue
    # A bus that the slices of a row share (fill data, control writes) runs as
    # one wire from the edge driver over the near slice's pin to the far one's.
    # With a driver of its own for each, two wires a bit left the east strip
    # over the near slice, and the horizontal layer at that edge ran out of
    # tracks (top-route-28: M6 at up to 145% of what detailed routing can fill
    # over the east slices' east edge), so the router took the far wires round
    # the crowding by up to 130 um.
    if {$::env(PPC_SHARED_CROSSING)} {
        foreach load $near_slice {
            lappend far $load
            set sum_y [expr {$sum_y + [lindex [ppc_pin_xy $load $dbu] 1]}]
        }
    }
    set x [expr {$driver_west ? $west_edge - 1.5 : $east_edge + 0.5}]
    set y [expr {$sum_y / [llength $far]}]
    set far_x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex [ppc_pin_xy $load $dbu] 0 }]] / [llength $far]}]
    lappend planned [list $x $y $far_x $far]
}

# Drivers whose loads lie on one slice edge (the fill pins on the north edge of
# every slice of a row) would all stand at that edge's height, and their wires
# leave them side by side: in top-route-36, 500 drivers of row 2 stood within
# 20 um of the strip's north-east corner, and the global route took their wires
# 50 um down through the strip and back. With PPC_CROSSING_SPREAD (um a driver),
# the drivers that share a height within 2 um are spread over a band that
# holds about one horizontal track of the layer above the slices for each, kept
# inside the core, in the order of their loads' x, so that each wire leaves its
# driver at its own height.
set spread [expr {[info exists ::env(PPC_CROSSING_SPREAD)] ? $::env(PPC_CROSSING_SPREAD) : 0.0}]
set groups [dict create]
set index 0
foreach plan $planned {
    lassign $plan x y
    dict lappend groups "$x,[expr {round($y / 2.0)}]" $index
    incr index
}
set spread_count 0
if {$spread > 0} {
    dict for {key members} $groups {
        if {[llength $members] < 16} continue
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $planned $member 1]}] }
        set centre [expr {$sum / [llength $members]}]
        set band [expr {$spread * [llength $members]}]
        set low [expr {min(max($centre - $band / 2, $core_y0), $core_y1 - 0.27 - $band)}]
        set order [lsort -real -decreasing -index 1 [lmap member $members { list $member [lindex $planned $member 2] }]]
        set rank 0
        foreach item $order {
            set member [lindex $item 0]
            lset planned $member 1 [expr {$low + $band * ($rank + 0.5) / [llength $members]}]
            incr rank
            incr spread_count
        }
    }
}
puts "crossing drivers: $spread_count spread over their bands"

set inserted 0
foreach plan $planned {
    lassign $plan x y far_x far
    set y [expr {min(max($y, $core_y0), $core_y1 - 0.27)}]
    set pins [lmap load $far { get_pins [[$load getInst] getName]/[[$load getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $crossing_master -load_pins $pins -location [list $x $y] \
        -buffer_name crossing_$inserted -net_name crossing_${inserted}_net]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    incr inserted
}
puts "crossing drivers: $inserted"
