# Layers of the clock trunk, given again before each routing step: the wires
# from the clk pin to the strips and from each tap to its slice stay on M6 and
# M7. The wires across the slices are left to the router: held to M4 to M7
# they overflowed at the west strip's edge (top-route-12).
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match clk_trunk_*_tap_net $name] || $name eq "clk"} { lappend trunk_nets $name }
}
set_net_routing -layers M6-M7 $trunk_nets
puts "clock trunk on M6 and M7: [llength $trunk_nets] nets"

# The nets from an edge driver to cells of the other strip (crossing_* nets with
# a load that is not a slice pin) run 270 um or more across the die. Left to the
# router they took M2 and M4 along the channels between the rows, and missed the
# slew limit by up to 0.3 ns (top-route-40); with PPC_STRIP_LAYERS they keep to
# those layers. The crossing nets to slice pins stay free: held to M6 and M7
# (top-route-37), M4 to M7 (top-route-43) or M3 to M7 (top-route-44), detailed
# routing did not close; drawn twice as wide, the strip nets missed on more
# pins (top-route-42).
set strip_nets {}
foreach net [$block getNets] {
    if {![string match crossing_*_net* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match u_slice* [[$iterm getInst] getName]]} {
            lappend strip_nets [$net getName]
            break
        }
    }
}
if {[info exists ::env(PPC_STRIP_LAYERS)] && $::env(PPC_STRIP_LAYERS) ne ""} {
    set_net_routing -layers $::env(PPC_STRIP_LAYERS) $strip_nets
    puts "strip to strip nets on $::env(PPC_STRIP_LAYERS): [llength $strip_nets] nets"
}

# The nets from an edge driver to slice pins (crossing_* nets that are not
# strip-to-strip) on the layers of PPC_CROSSING_LAYERS. M2 has about four times
# the resistance of M6 (46 against 12 Ohm/um), and the router took up to 92 um of
# it for the fill nets of slice 4 in the margin north of the top row
# (top-route-45). Held to M3 to M7 the nets went round each other, and 413 pins
# missed the limit against 91 (top-route-47), so the flow leaves this unset.
if {[info exists ::env(PPC_CROSSING_LAYERS)] && $::env(PPC_CROSSING_LAYERS) ne ""} {
    set pin_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string match crossing_*_net* $name] && [lsearch -exact $strip_nets $name] < 0} { lappend pin_nets $name }
    }
    set_net_routing -layers $::env(PPC_CROSSING_LAYERS) $pin_nets
    puts "crossing nets to slice pins on $::env(PPC_CROSSING_LAYERS): [llength $pin_nets] nets"
}

# Spacing rules for the crossing nets. A straight strip-to-strip net of 265 um
# on M6 with free tracks beside it took 0.12 ns of slew (3.3 kOhm, 25 fF), and
# one between full tracks 0.65 ns (6.0 kOhm, 81 fF): coupling to the neighbours
# and the turns round them, not the length, break the limit. A rule that keeps
# the next track free on each side is given to the strip-to-strip nets
# (PPC_STRIP_SPACING) and to the nets from an edge driver to slice pins
# (PPC_CROSSING_SPACING), as pairs of layer and spacing in um. The first took
# the strip-to-strip nets of top-route-45 to a worst of 0.41 ns; with the
# second on M6 as well, detailed routing stood at 62,654 violations after its
# first round (top-route-46), so the flow sets only the first.
proc ppc_spacing_rule {name spacing} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        create_ndr -name $name -spacing $spacing
        set rule [$block findNonDefaultRule $name]
    }
    return $rule
}
if {[info exists ::env(PPC_STRIP_SPACING)] && $::env(PPC_STRIP_SPACING) ne ""} {
    set rule [ppc_spacing_rule ppc_strip_spacing $::env(PPC_STRIP_SPACING)]
    foreach name $strip_nets { [$block findNet $name] setNonDefaultRule $rule }
    puts "strip to strip nets with spacing $::env(PPC_STRIP_SPACING): [llength $strip_nets] nets"
}
if {[info exists ::env(PPC_CROSSING_SPACING)] && $::env(PPC_CROSSING_SPACING) ne ""} {
    set rule [ppc_spacing_rule ppc_crossing_spacing $::env(PPC_CROSSING_SPACING)]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match crossing_*_net* $name] || [lsearch -exact $strip_nets $name] >= 0} continue
        $net setNonDefaultRule $rule
        incr count
    }
    puts "crossing nets to slice pins with spacing $::env(PPC_CROSSING_SPACING): $count nets"
}

# Routing obstructions on PPC_CHANNEL_BLOCK_LAYERS between the strips, where
# there are no cells: over the slices the slices' own obstructions hold M1 to
# M5, so these cover the channels and the margins. M2 has about four times the
# resistance of M6 (46 against 12 Ohm/um), and the fill nets of slice 4 took up
# to 92 um of it in the margin north of the top row (top-route-45). Without M2
# there, global routing overflowed by 1,899 and 109 pins missed the limit
# (top-route-51), so the flow leaves this unset.
if {[info exists ::env(PPC_CHANNEL_BLOCK_LAYERS)] && $::env(PPC_CHANNEL_BLOCK_LAYERS) ne ""} {
    set slice_master [[$block findInst u_slice0] getMaster]
    set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
    set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
    source $::env(PPC_TOP_DIR)/geometry.tcl
    set x0 [ord::microns_to_dbu [expr {[lindex $column_x 0] - $slice_halo}]]
    set x1 [ord::microns_to_dbu [expr {[lindex $column_x 1] + $slice_width + $slice_halo}]]
    set die [$block getDieArea]
    foreach name $::env(PPC_CHANNEL_BLOCK_LAYERS) {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "no layer $name" }
        odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
    }
    puts "routing obstructions between the strips on $::env(PPC_CHANNEL_BLOCK_LAYERS)"
}
