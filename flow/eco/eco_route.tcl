# Detailed routing of a change on a routed slice, for the spare stage and the
# metal-only ECO. Needs out, the routing layers in the environment and
# ::rerouted, a dict of the nets routed again.

proc eco_route_violations {} {
    set file [open $::out/reports/route_drc.rpt]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# A pin without access point (DRT-1231) can stop the router on a net that was
# not touched. The wires of the nets named in the message are taken off too,
# and the router runs again.
proc eco_route_detailed {iterations} {
    for {set try 1} {1} {incr try} {
        set failed [catch {
            detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                -droute_end_iter $iterations -output_drc $::out/reports/route_drc.rpt -verbose 1
        } message]
        if {!$failed} return
        if {![string match *DRT-1231* $message] || $try == 3} { error $message }
        set block [ord::get_db_block]
        set nets {}
        foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { dict set nets [$net getName] $net }
        }
        if {![dict size $nets]} { error "DRT-1231 names no routed net: $message" }
        puts "DRT-1231, wires taken off: [dict keys $nets]"
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
            dict set ::rerouted $name $net
        }
    }
}

# Single-iteration rounds until the count stops falling, because the router's
# later iterations tore up far more than they mended on this layout
proc eco_route_clean_up {progress count rounds} {
    for {set round 1} {$round <= $rounds && $count} {incr round} {
        eco_route_detailed 1
        set last $count
        set count [eco_route_violations]
        puts $progress "clean-up round $round: $count violations"
        flush $progress
        if {$count >= $last} break
    }
    return $count
}

# setup at the slow corner and hold at the fast one on extracted wires, and
# the setup slack at each register input whose name matches a pattern
proc eco_route_timing {sdc patterns} {
    set ::clock_tree_built 1
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 1000] {
        set pin [get_full_name [get_property $path_end endpoint]]
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} $pin]]} {
                lappend rows [list $pin [get_property $path_end slack]]
                break
            }
        }
    }
    set names {}
    foreach row $rows { lappend names [string map {\\ {}} [lindex $row 0]] }
    foreach pattern $patterns {
        if {[lsearch -glob $names $pattern] < 0} { error "no register input $pattern within 1 ns of setup" }
    }
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [lsort -real -index 1 $rows]
}
