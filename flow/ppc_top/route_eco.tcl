# Slew, hold and the last setup misses after detailed routing, on extracted wires.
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

# Slew. The nets that cross a slice carry no repair buffer (none can stand over
# a slice or in a channel), so a net over the slew limit at the slow corner on
# the extracted wires, less PPC_SLEW_ECO_MARGIN, takes PPC_SLEW_ECO_CELL as its
# driver, where that is a buffer. BUFx16f_ASAP7_75t_SL took 69 such pins of
# top-route-41 to 49, with the wires held. This comes ahead of the hold repair,
# which then sees the faster drivers.
if {[info exists ::env(PPC_SLEW_ECO_CELL)] && $::env(PPC_SLEW_ECO_CELL) ne ""} {
    # the SDC's units are ps
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_ECO_MARGIN)) * 1000}]
    # A limit on the design for this report alone: detailed routing writes no
    # constraints, and the stages after it read those of global routing.
    set_max_transition $slew_limit [current_design]
    with_output_to_variable slew_report { report_check_types -max_slew -violators -corner slow }
    set_max_transition 320 [current_design]
    set slew_pins {}
    foreach line [split $slew_report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend slew_pins $name
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report line not read: $line"
        }
    }
    set slew_pins [lsort -unique $slew_pins]
    set slew_drivers {}
    foreach name $slew_pins {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            if {[string match BUF* [get_property $inst ref_name]]} {
                dict set slew_drivers [get_full_name $inst] 1
            }
        }
    }
    set resized 0
    foreach name [dict keys $slew_drivers] {
        set inst [get_cells $name]
        if {[get_property $inst ref_name] eq $::env(PPC_SLEW_ECO_CELL)} continue
        replace_cell $inst $::env(PPC_SLEW_ECO_CELL)
        incr resized
    }
    puts "slew: [llength $slew_pins] pins over [format %.0f $slew_limit] ps, $resized drivers now $::env(PPC_SLEW_ECO_CELL)"
}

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

# Slew, in rounds on the routed design. A net still over the slew limit less
# PPC_SLEW_REROUTE_MARGIN at the slow corner loses its wires and is routed again on
# PPC_SLEW_REROUTE_LAYERS, away from M2 and M3 (46 and 36 Ohm/um against 12 on
# M6), for up to PPC_SLEW_REROUTE_ROUNDS rounds. On the routed design of
# top-route-50 the rounds took the pins over the limit from 55 to 32, 16, 12,
# 10 and 9, with no router violation left after any of them.
proc ppc_slew_nets {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
    set_max_transition 320 [current_design]
    set nets {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report line not read: $line"
        }
    }
    return [dict keys $nets]
}
if {[info exists ::env(PPC_SLEW_REROUTE_ROUNDS)] && $::env(PPC_SLEW_REROUTE_ROUNDS) > 0} {
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_REROUTE_MARGIN)) * 1000}]
    set block [ord::get_db_block]
    for {set round 1} {$round <= $::env(PPC_SLEW_REROUTE_ROUNDS)} {incr round} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set nets [ppc_slew_nets $slew_limit]
        puts "slew round $round: [llength $nets] nets over [format %.0f $slew_limit] ps"
        if {[llength $nets] == 0} break
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        set_net_routing -layers $::env(PPC_SLEW_REROUTE_LAYERS) $nets
        global_route -end_incremental
        detailed_route -bottom_routing_layer $::env(PPC_MIN_LAYER) -top_routing_layer $::env(PPC_MAX_LAYER) \
            -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    }
}
