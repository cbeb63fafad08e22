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

# Ends an incremental routing step: cells that moved or changed size are
# legalized, and the nets without wires are routed.
proc ppc_route_changed {} {
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(PPC_MIN_LAYER) -top_routing_layer $::env(PPC_MAX_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

# Slew is judged on the wires as the sign-off extracts them. Its extractor,
# OpenROAD's, keeps a straight wire as one resistor with the wire's coupling
# capacitance at one end, where the router's own extraction splits the wire at
# about 50 Ohm. On the routed top of top-route-52 the router's extraction read
# rebuffer8453/A at 0.265 ns and u_slice4/fill_data[69] at 0.280 ns; the
# sign-off read 0.361 and 0.328 ns, over the 0.32 ns limit, and the rounds
# below never saw them. Where PPC_OPEN_RC_EXE names OpenROAD, the design is
# written as DEF, extracted there by flow/common/open_rc.tcl with the kit's
# rules and via resistances, and its SPEF read back; the same DEF then gives
# the sign-off's SPEF byte for byte. Without it, the router's extraction serves.
proc ppc_slew_parasitics {} {
    if {![info exists ::env(PPC_OPEN_RC_EXE)] || $::env(PPC_OPEN_RC_EXE) eq ""} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        return
    }
    set def $::env(RESULTS_DIR)/5_2_open_rc.def
    set spef $::env(RESULTS_DIR)/5_2_open_rc.spef
    write_def $def
    set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    exec env PPC_RC_LEFS=$lefs PPC_RC_DEF=$def PPC_RC_SPEF=$spef \
        $::env(PPC_OPEN_RC_EXE) -no_splash -threads 1 -exit \
        [file dirname $::env(PPC_TOP_DIR)]/common/open_rc.tcl >& $::env(LOG_DIR)/5_2_open_rc.log
    read_spef $spef
}

# Pins over a slew limit in ps at the slow corner, on the parasitics read last.
# The limit is set on the design for this report alone: detailed routing writes
# no constraints, and the stages after it read those of global routing.
proc ppc_slew_pins {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
    set_max_transition 320 [current_design]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report line not read: $line"
        }
    }
    return [lsort -unique $pins]
}

# The drivers of these nets that are buffers become PPC_SLEW_ECO_CELL; returns
# how many changed.
proc ppc_strong_drivers {nets} {
    set resized 0
    foreach name $nets {
        foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] {
            set inst [get_cells -of_objects $driver]
            set cell [get_property $inst ref_name]
            if {[string match BUF* $cell] && $cell ne $::env(PPC_SLEW_ECO_CELL)} {
                replace_cell $inst $::env(PPC_SLEW_ECO_CELL)
                incr resized
            }
        }
    }
    return $resized
}

proc ppc_nets_of {pins} {
    set nets {}
    foreach name $pins { dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1 }
    return [dict keys $nets]
}

# Slew. The nets that cross a slice carry no repair buffer (none can stand over
# a slice or in a channel), so a net over the slew limit at the slow corner,
# less PPC_SLEW_ECO_MARGIN, takes PPC_SLEW_ECO_CELL as its driver, where that
# is a buffer. BUFx16f_ASAP7_75t_SL took 69 such pins of top-route-41 to 49,
# with the wires held. This comes ahead of the hold repair, which then sees the
# faster drivers on the router's own extraction.
if {[info exists ::env(PPC_SLEW_ECO_CELL)] && $::env(PPC_SLEW_ECO_CELL) ne ""} {
    # the SDC's units are ps
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_ECO_MARGIN)) * 1000}]
    ppc_slew_parasitics
    set slew_pins [ppc_slew_pins $slew_limit]
    set resized [ppc_strong_drivers [ppc_nets_of $slew_pins]]
    puts "slew: [llength $slew_pins] pins over [format %.0f $slew_limit] ps, $resized drivers now $::env(PPC_SLEW_ECO_CELL)"
    if {[info exists ::env(PPC_OPEN_RC_EXE)] && $::env(PPC_OPEN_RC_EXE) ne ""} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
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
ppc_route_changed

# A net from an edge driver to the pins of two slices that is still over the
# threshold after the rounds gives its pin farther from the driver a driver of
# its own (PPC_SLEW_SPLIT): a PPC_SLEW_ECO_CELL beside the first, fed from the
# first one's input, so that neither net carries the other's branch. Returns
# the new buffer. On the routed design of top-route-57 this took three such
# pins from 0.3175, 0.3202 and 0.3154 ns to 0.3106, 0.3033 and 0.3164 ns.
# With any_load set, the pins may be those of cells as well as of slices.
proc ppc_split_far_pin {name {any_load 0}} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set driver NULL
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$any_load || [[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {$driver eq "NULL" || [llength $pins] < 2} { return "" }
    set first [$driver getInst]
    if {![string match BUF* [[$first getMaster] getName]]} { return "" }
    set input [[$first findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    lassign [$first getLocation] x0 y0
    set far NULL
    set far_distance -1
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $far_distance} {
            set far $iterm
            set far_distance $distance
        }
    }
    set master [[ord::get_db] findMaster $::env(PPC_SLEW_ECO_CELL)]
    set base "slew_split_[$first getName]"
    for {set copy 2} {[$block findInst $base] ne "NULL"} {incr copy} {
        set base "slew_split_[$first getName]_$copy"
    }
    set inst [odb::dbInst_create $block $master $base]
    set far_net [odb::dbNet_create $block ${base}_net]
    # the edge drivers' nets are kept from the repair; the new ones are too
    set touch_net [$net isDoNotTouch]
    set touch_input [$input isDoNotTouch]
    $net setDoNotTouch 0
    $input setDoNotTouch 0
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $far_net
    $far disconnect
    $far connect $far_net
    $net setDoNotTouch $touch_net
    $input setDoNotTouch $touch_input
    $far_net setDoNotTouch $touch_net
    $inst setDoNotTouch [$first isDoNotTouch]
    $inst setOrient [$first getOrient]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    foreach rule [list [$net getNonDefaultRule]] {
        if {$rule ne "NULL"} { $far_net setNonDefaultRule $rule }
    }
    return $inst
}

# Slew, in rounds on the routed design. A net still over the slew limit less
# PPC_SLEW_REROUTE_MARGIN at the slow corner loses its wires and is routed again,
# for up to PPC_SLEW_REROUTE_ROUNDS rounds. Its driver, where that is a buffer,
# becomes PPC_SLEW_ECO_CELL. A net with cells in both strips takes the strip
# nets' spacing rule and layers (net_layers.tcl): repair buffers made two such
# nets after the rule was given, and both missed the limit (top-route-52). Any
# other net goes on PPC_SLEW_REROUTE_LAYERS, away from M2 and M3 (46 and 36
# Ohm/um against 12 on M6). On top-route-58 the rounds took the nets over
# 0.30 ns from 88 to 51, 21, 10, 8, 10, 9 and 5, with no router violation
# left after any of them; at 0.31 ns (top-route-54) they stopped at 3 nets and
# the sign-off read 2 pins over the limit.
#
# A net that is over the threshold again after it was routed again takes
# PPC_SLEW_REROUTE_SPACING, pairs of layer and spacing in um, where that is
# set: most of such a net's capacitance is coupling (28 of 40 fF for the net
# of rebuffer8453/A on top-route-52, in the sign-off's extraction). With M4 to
# M7 (top-route-55) or M6 and M7 (top-route-56) the spaced nets pushed their
# neighbours over, the rounds did not converge, and the flow leaves it unset.

# cells of a net on both sides of the die's middle
proc ppc_both_strips {net middle} {
    set sides {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set sides [expr {[$box xMin] + [$box xMax] < 2 * $middle}] 1
    }
    expr {[dict size $sides] == 2}
}
if {[info exists ::env(PPC_SLEW_REROUTE_ROUNDS)] && $::env(PPC_SLEW_REROUTE_ROUNDS) > 0} {
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_REROUTE_MARGIN)) * 1000}]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set strip_rule [$block findNonDefaultRule ppc_strip_spacing]
    set again_rule NULL
    if {[info exists ::env(PPC_SLEW_REROUTE_SPACING)] && $::env(PPC_SLEW_REROUTE_SPACING) ne ""} {
        create_ndr -name ppc_slew_spacing -spacing $::env(PPC_SLEW_REROUTE_SPACING)
        set again_rule [$block findNonDefaultRule ppc_slew_spacing]
    }
    set rerouted {}
    for {set round 1} {1} {incr round} {
        ppc_slew_parasitics
        set nets [ppc_nets_of [ppc_slew_pins $slew_limit]]
        if {$round > $::env(PPC_SLEW_REROUTE_ROUNDS)} {
            puts "slew after the rounds: [llength $nets] nets over [format %.0f $slew_limit] ps"
            if {[info exists ::env(PPC_SLEW_SPLIT)] && $::env(PPC_SLEW_SPLIT) && [llength $nets]} {
                global_route -start_incremental
                # A strip-to-strip net gives each of its loads a driver of its
                # own: crossing_1798_net14034 of top-route-62 ran 410 um on M6
                # and M7 to three cells of the west strip, 88 um apart, and
                # stayed at 0.338 ns in the sign-off even when drawn wide.
                set split {}
                set strip_split {}
                foreach name $nets {
                    set strip [ppc_both_strips [$block findNet $name] $middle]
                    while {[set inst [ppc_split_far_pin $name $strip]] ne ""} {
                        set wire [[$block findNet $name] getWire]
                        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                        if {$strip} {
                            lappend strip_split $name [$inst getName]_net
                        } else {
                            lappend split $name [$inst getName]_net
                            break
                        }
                    }
                }
                global_connect
                if {[llength $split]} { set_net_routing -layers $::env(PPC_SLEW_REROUTE_LAYERS) $split }
                if {[llength $strip_split]} { set_net_routing -layers $::env(PPC_STRIP_LAYERS) $strip_split }
                set split [concat $split $strip_split]
                puts "slew: [expr {[llength $split] / 2}] nets split at their far pins"
                ppc_route_changed
                ppc_slew_parasitics
                puts "slew after the split: [llength [ppc_nets_of [ppc_slew_pins $slew_limit]]] nets over [format %.0f $slew_limit] ps"
            }
            break
        }
        puts "slew round $round: [llength $nets] nets over [format %.0f $slew_limit] ps"
        if {[llength $nets] == 0} break
        global_route -start_incremental
        set resized 0
        if {[info exists ::env(PPC_SLEW_ECO_CELL)] && $::env(PPC_SLEW_ECO_CELL) ne ""} {
            set resized [ppc_strong_drivers $nets]
        }
        set strip {}
        set other {}
        foreach name $nets {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            if {[ppc_both_strips $net $middle]} {
                if {$strip_rule ne "NULL"} { $net setNonDefaultRule $strip_rule }
                lappend strip $name
            } else {
                if {$again_rule ne "NULL" && [dict exists $rerouted $name]} { $net setNonDefaultRule $again_rule }
                lappend other $name
            }
            dict set rerouted $name 1
        }
        if {[llength $strip]} { set_net_routing -layers $::env(PPC_STRIP_LAYERS) $strip }
        if {[llength $other]} { set_net_routing -layers $::env(PPC_SLEW_REROUTE_LAYERS) $other }
        puts "slew round $round: [llength $strip] of them between the strips, $resized drivers changed"
        ppc_route_changed
    }
}

# Nets still over the threshold after the rounds and the split are drawn with
# PPC_SLEW_WIDE, widths and spacings as create_ndr takes them, and routed
# again: strip-to-strip nets on PPC_STRIP_LAYERS, the others on
# PPC_SLEW_WIDE_LAYERS. Their slew is mostly the wire's own resistance: on
# top-route-61 three split nets to slice 2's fill pins with 90 um on M4 read
# up to 0.3257 ns in the sign-off. Drawn wide on M4 to M7 (top-route-63), one
# of them took 117 um of M4 and read 0.3231 ns against its pin's 0.3199; on
# M5 to M7, in a trial on that routed database, 0.2859 ns.
if {[info exists ::env(PPC_SLEW_WIDE)] && $::env(PPC_SLEW_WIDE) ne ""} {
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_REROUTE_MARGIN)) * 1000}]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    ppc_slew_parasitics
    set nets [ppc_nets_of [ppc_slew_pins $slew_limit]]
    if {[llength $nets]} {
        global_route -start_incremental
        create_ndr -name ppc_slew_wide -width $::env(PPC_SLEW_WIDE) -spacing $::env(PPC_SLEW_WIDE)
        set wide_rule [$block findNonDefaultRule ppc_slew_wide]
        set strip {}
        set other {}
        foreach name $nets {
            set net [$block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            $net setNonDefaultRule $wide_rule
            if {[ppc_both_strips $net $middle]} { lappend strip $name } else { lappend other $name }
        }
        if {[llength $strip]} { set_net_routing -layers $::env(PPC_STRIP_LAYERS) $strip }
        if {[llength $other]} { set_net_routing -layers $::env(PPC_SLEW_WIDE_LAYERS) $other }
        puts "slew: [llength $nets] nets drawn wide: [join $nets {, }]"
        ppc_route_changed
        ppc_slew_parasitics
    }
    puts "slew after the wide rule: [llength [ppc_nets_of [ppc_slew_pins $slew_limit]]] nets over [format %.0f $slew_limit] ps"
}

# Nets still over the threshold after the wide rule are routed again one at a
# time, worst first, on PPC_SLEW_ALONE_LAYERS and with the rule that they
# have, each judged on a new extraction after the one before it; a net is
# taken once, at most PPC_SLEW_ALONE_NETS of them, and a net that an earlier
# one took under the threshold is left.
# The wide step routes its nets together, and the same net came out of it at
# 0.3231 ns on top-route-63 and 0.3363 ns on top-route-64, where it had taken
# a longer path on M5. In a trial on the routed design of top-route-64, that
# net (slew_split_crossing_43512671_net, to slice 2's fill_data[17]) routed
# again alone on M6 and M7 read 0.2596 ns in the sign-off's extraction, and
# the router reported no violation. On top-route-65 that net, routed alone
# first, came under the threshold and pushed others over it (6 nets over
# after it); seven nets routed alone left none, and the sign-off's worst
# slew was 0.2999 ns.
proc ppc_slew_worst_net {limit skip} {
    set_max_transition $limit [current_design]
    with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
    set_max_transition 320 [current_design]
    set worst ""
    set worst_slack 0
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> name slack]} {
            set net [get_full_name [get_nets -of_objects [get_pins $name]]]
            if {[lsearch -exact $skip $net] < 0 && $slack < $worst_slack} {
                set worst $net
                set worst_slack $slack
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "slew report line not read: $line"
        }
    }
    return $worst
}
if {[info exists ::env(PPC_SLEW_ALONE_LAYERS)] && $::env(PPC_SLEW_ALONE_LAYERS) ne ""} {
    set slew_limit [expr {(0.32 - $::env(PPC_SLEW_REROUTE_MARGIN)) * 1000}]
    set block [ord::get_db_block]
    set alone {}
    ppc_slew_parasitics
    while {[llength $alone] < $::env(PPC_SLEW_ALONE_NETS)
           && [set name [ppc_slew_worst_net $slew_limit $alone]] ne ""} {
        lappend alone $name
        global_route -start_incremental
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set_net_routing -layers $::env(PPC_SLEW_ALONE_LAYERS) [list $name]
        ppc_route_changed
        ppc_slew_parasitics
        set left [ppc_nets_of [ppc_slew_pins $slew_limit]]
        puts "slew: $name routed alone, [expr {[lsearch -exact $left $name] < 0 ? {now under} : {still over}}]\
            [format %.0f $slew_limit] ps; [llength $left] nets over"
    }
    puts "slew after routing alone: [llength [ppc_nets_of [ppc_slew_pins $slew_limit]]] nets over\
        [format %.0f $slew_limit] ps, [llength $alone] nets routed alone"
}

# Last setup misses. The slew rounds route nets again after the setup repair,
# and on top-route-61 they left trk_rsp_ready[5] 0.7 ps short of u_lane5's
# return head. A cell on a path with less than PPC_SETUP_SWAP_SLACK at the
# slow corner takes the fast flavour of its size, which keeps its footprint
# and pins, so no wire changes. Hold buffers and flops keep their flavour.
# The paths are judged on the router's extraction, which the flow's routed
# report reads: judged on OpenROAD's, the swap on top-route-62 took one cell
# and read +5.9 ps, and the routed report still read -0.7 ps.
if {[info exists ::env(PPC_SETUP_SWAP_SLACK)] && $::env(PPC_SETUP_SWAP_SLACK) ne ""} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set swap_slack [expr {$::env(PPC_SETUP_SWAP_SLACK) * 1000}]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped {}
    for {set round 1} {$round <= 3} {incr round} {
        set count [llength $swapped]
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $swap_slack \
            -group_path_count 100 -endpoint_path_count 1]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst eq "NULL"} continue
                set name [get_full_name $inst]
                if {[string match hold* $name]} continue
                set cell [$block findInst $name]
                if {$cell eq "NULL"} continue
                set master [$cell getMaster]
                if {[$master isSequential] || ![regexp {_L$} [$master getName]]} continue
                set fast [$db findMaster [regsub {_L$} [$master getName] _SL]]
                if {$fast eq "NULL"} continue
                $cell swapMaster $fast
                lappend swapped "$name [$master getName]"
            }
        }
        if {[llength $swapped] == $count} break
    }
    puts "setup swap: [llength $swapped] cells to the fast flavour: [join $swapped {, }]"
    puts [format "setup swap: worst setup %.1f ps (slow), worst hold %.1f ps (fast)" \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
