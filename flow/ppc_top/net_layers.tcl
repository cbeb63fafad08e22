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
if {[info exists ::env(PPC_STRIP_LAYERS)] && $::env(PPC_STRIP_LAYERS) ne ""} {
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
    set_net_routing -layers $::env(PPC_STRIP_LAYERS) $strip_nets
    puts "strip to strip nets on $::env(PPC_STRIP_LAYERS): [llength $strip_nets] nets"
}
