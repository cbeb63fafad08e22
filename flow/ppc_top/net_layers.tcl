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
