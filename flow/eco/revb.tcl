# Revision B as an ECO on the routed slice. Macros, pins, clock tree, grid and
# every placed cell stay; new logic goes onto the spare cells first, only new
# cells are placed, and only the nets whose pins changed are routed again.
set script_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set out $::env(PPC_ECO_DIR)
file mkdir $out/reports

# Liberty first, as for the timing reports. Without constraints the routers
# still route without timing.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PPC_ECO_START)
set block [ord::get_db_block]

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $platform/fastroute.tcl

# logic at the existing nets
source $script_dir/eco_cells.tcl
source $script_dir/revb_logic.tcl

proc revb_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# A pin without access point (DRT-1231) can stop the router on a net that was
# not touched. The wires of the nets named in the message are taken off too,
# and the router runs again.
proc revb_detailed_route {iterations} {
    global out
    for {set try 1} {1} {incr try} {
        set failed [catch {
            detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                -droute_end_iter $iterations -output_drc $out/reports/route_drc.rpt -verbose 1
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
        puts $::progress "DRT-1231, wires taken off: [dict keys $nets]"
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
            dict set ::rerouted $name $net
        }
    }
}

proc revb_route {label edit} {
    global progress
    global_route -start_incremental -allow_congestion
    set new_cells [uplevel 1 $edit]
    if {[llength $new_cells]} { global_connect }
    global_route -end_incremental -allow_congestion
    revb_detailed_route 1
    set count [revb_violations $::out/reports/route_drc.rpt]
    puts $progress "$label: [llength $new_cells] new cells, $count violations"
    flush $progress
    return $count
}

# Trials of the layout tool, where it has them (PPC_ECO_TRIAL_OPEN, _KEEP and
# _UNDO name its commands).
proc revb_trial {step} {
    if {[info exists ::env(PPC_ECO_TRIAL_$step)]} { uplevel #0 $::env(PPC_ECO_TRIAL_$step) }
}

# A batch that leaves more violations than there were before it is taken
# back and placed again with crowded places weighed three and nine times as
# much, and the best of the three is kept. Knots that the router could not
# open came from new cells in the most crowded places (99th percentile of
# pins round them).
set ::revb_state {::eco_choice ::eco_new ::eco_fill ::eco_pins ::eco_fill_removed ::rerouted}
proc revb_batch {label before edit} {
    set saved {}
    foreach name $::revb_state { lappend saved [set $name] }
    set scales [expr {[info exists ::env(PPC_ECO_TRIAL_UNDO)] ? {1 3 9} : {1}}]
    set best {}
    foreach scale $scales {
        set ::eco_crowding_scale $scale
        revb_trial OPEN
        set count [uplevel 1 [list revb_route "$label, crowding x$scale" $edit]]
        if {$count <= $before || $scale == [lindex $scales end] || ![llength $::eco_new_in_batch]} break
        revb_trial UNDO
        foreach name $::revb_state value $saved { set $name $value }
        if {![llength $best] || $count < [lindex $best 0]} { set best [list $count $scale] }
    }
    if {[llength $best] && [lindex $best 0] < $count} {
        revb_trial UNDO
        foreach name $::revb_state value $saved { set $name $value }
        set ::eco_crowding_scale [lindex $best 1]
        revb_trial OPEN
        set count [uplevel 1 [list revb_route "$label, crowding x[lindex $best 1] again" $edit]]
    }
    revb_trial KEEP
    set ::eco_crowding_scale 1
    return $count
}

# Cells for all gates first, then the wiring in batches, each routed before
# the next. The router closed a change of a few gates, but not all of them at
# once. The incremental session takes off the wires of the nets whose pins
# change and keeps what still serves.
eco_choose_cells $::env(PPC_ECO_SPARE_REACH)
eco_index_fill
set batch $::env(PPC_ECO_BATCH)
set ::rerouted [dict create]
set progress [open $out/reports/route_rounds.txt w]

revb_route "spare inputs off their tie nets" {
    set ::rerouted [dict merge $::rerouted [eco_release_spares]]
    list
}

set count [revb_violations $out/reports/route_drc.rpt]
foreach range [eco_batches $batch] {
    lassign $range first last
    set count [revb_batch "gates $first to $last" $count {
        lassign [eco_connect $first $last] touched new_cells
        set ::rerouted [dict merge $::rerouted $touched]
        set ::eco_new_in_batch $new_cells
    }]
}

# Violations left by a batch are worked on by the next; the last ones get
# rounds of their own. Each round has a single iteration, because the
# router's later iterations tear up far more than they mend on this layout
# (from 500 to over 6,000 violations in one batch).
for {set round 1} {$round <= 4 && $count} {incr round} {
    revb_detailed_route 1
    set last $count
    set count [revb_violations $out/reports/route_drc.rpt]
    puts $progress "clean-up round $round: $count violations"
    flush $progress
    if {$count >= $last} break
}
close $progress

# Late paths of the ECO. Cells of the slow flavour on a path that the ECO
# lengthened, and whose slack at the slow corner is under the margin, take
# the fast flavour of the same size, from the register backwards, until the
# path meets the margin. The flavours share their layout, so nothing is
# placed or routed again. The step masks cost 20 ps on paths that had 23.
set ::clock_tree_built 1
read_sdc $::env(PPC_ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc revb_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
        if {$inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

set eco_cells [concat $::eco_used $::eco_new]
set margin $::env(PPC_ECO_SETUP_MARGIN)
set resized {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
    set endpoint [get_property $path_end endpoint]
    set cells [revb_path_cells $path_end]
    set touched 0
    foreach inst $cells { if {$inst in $eco_cells} { set touched 1 } }
    if {!$touched} continue
    foreach inst [lreverse $cells] {
        set slack [get_property [find_timing_paths -to $endpoint -path_delay max -corner slow] slack]
        if {$slack >= $margin} break
        set master [$inst getMaster]
        if {[$master isSequential] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_L [$master getName]]} continue
        set fast [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
        if {$fast eq "NULL"} continue
        $inst swapMaster $fast
        lappend resized "[$inst getName] [$master getName] [$fast getName]"
    }
}
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]

# A spare or new cell that is wired keeps its size and place in later steps.
foreach inst [concat $::eco_used $::eco_new] { $inst setDoNotTouch 1 }

set fill_before [llength [$block getInsts]]
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
check_placement -verbose

# record of the change
set record [open $out/reports/eco_cells.txt w]
puts $record "# label function cell master"
foreach entry [eco_cell_list] { puts $record [join $entry " "] }
close $record
set record [open $out/reports/nets_rerouted.txt w]
foreach name [lsort [dict keys $::rerouted]] { puts $record $name }
close $record
set record [open $out/reports/cells_resized.txt w]
puts $record "# cell from to"
foreach entry $resized { puts $record $entry }
close $record
set record [open $out/reports/eco_summary.txt w]
puts $record "gates [llength $::eco_gates]"
puts $record "spares used [llength $::eco_used]"
puts $record "cells added [llength $::eco_new]"
puts $record "registers rewired [llength $::eco_moves]"
puts $record "cells resized [llength $resized]"
puts $record "nets rerouted [dict size $::rerouted]"
puts $record "fill removed $::eco_fill_removed"
puts $record "fill added $fill_added"
puts $record "router violations [revb_violations $out/reports/route_drc.rpt]"
if {[info exists ::env(PPC_ECO_WIRING_CHECK)]} {
    puts $record "wiring faults [uplevel #0 $::env(PPC_ECO_WIRING_CHECK)]"
} else {
    puts $record "wiring faults unchecked"
}
puts $record [format "setup WNS slow %.1f ps, hold WNS fast %.1f ps" $setup_slack $hold_slack]
close $record

write_db $out/ppc_slice_revb.odb
