# Hold and the last setup misses after detailed routing, on extracted wires.
# Only the nets that this changes are routed again.
#
# The wires are extracted before the constraints are read. The port budgets
# count from the register whose clock arrival is nearest the mean of all
# registers, and the constraints pick it when they are read: read before the
# extraction, they picked one about 25 ps ahead of the mean at both corners
# (top-route-26). Hold was then repaired for inputs that seemed to change 25 ps
# early, and setup read about 20 ps better than the sign-off's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PPC_SDC)
set_propagated_clock [all_clocks]

global_route -start_incremental

# Hold buffers that the routed design does not need. The repair after the tree
# works on estimated wires, and left the tracker pins' paths with up to 40 ps of
# hold slack at the fast corner while they missed setup at the slow one. On each
# input port's chain of hold buffers, one buffer a round is taken out while the
# path misses setup by less than the setup margin and keeps more hold slack
# than the hold margin, the guard and one buffer's delay at the fast corner.
proc ppc_hold_chain {net} {
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match hold* [$inst getName]]} break
        lappend chain $inst
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} break
        set net [$output getNet]
    }
    return $chain
}

set trim_setup [expr {$::env(PPC_ROUTE_SETUP_MARGIN) * 1000}]
set trim_hold [expr {($::env(PPC_ROUTE_HOLD_MARGIN) + $::env(PPC_TRIM_GUARD) + $::env(PPC_TRIM_STEP)) * 1000}]
set trimmed 0
for {set round 0} {$round < 6} {incr round} {
    set removals {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set chain [ppc_hold_chain [$bterm getNet]]
        if {[llength $chain] == 0} continue
        set last [get_pins [[lindex $chain end] getName]/Y]
        set setup [get_property $last slack_max]
        set hold [get_property $last slack_min]
        if {$setup < $trim_setup && $hold > $trim_hold} {
            lappend removals [[lindex $chain 0] getName]
        }
    }
    if {[llength $removals] == 0} break
    # remove_buffers takes every buffer when its list matches nothing
    if {[llength [get_cells -quiet $removals]] != [llength $removals]} {
        error "hold buffers to take out do not all match by name"
    }
    remove_buffers {*}$removals
    incr trimmed [llength $removals]
}
puts "hold buffers taken out of input port paths: $trimmed"

repair_timing -hold -hold_margin $::env(PPC_ROUTE_HOLD_MARGIN) -setup_margin 0

# The tracker pins' paths carry hold buffers, which setup repair must keep.
repair_timing -setup -setup_margin $::env(PPC_ROUTE_SETUP_MARGIN) -skip_buffer_removal
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(PPC_MIN_LAYER) -top_routing_layer $::env(PPC_MAX_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
