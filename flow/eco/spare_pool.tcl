# Spare pool of revision A for a metal-only revision B. Each gate of revision
# B's change gets a spare of its kind where the gate should sit, put into the
# fill of the routed slice, and the clumps get a reserve. No placed cell
# moves. Spare inputs are tied low through local tie cells and only the tie
# nets are routed.
set script_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set out $::env(PPC_POOL_DIR)
file mkdir $out/reports

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PPC_POOL_START)
set block [ord::get_db_block]
set db [ord::get_db]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $platform/fastroute.tcl

# revision B's gates at the existing nets, recorded but not built
source $script_dir/eco_cells.tcl
source $script_dir/eco_route.tcl
source $script_dir/eco_anchor.tcl
source $script_dir/revb_logic.tcl

# Spare kind of each function. The step masks sit on paths with little slack
# and a metal-only change cannot swap a flavour, so their spares are fast.
set pool_masters {
    AND2 AND2x2_ASAP7_75t_L AND2F AND2x2_ASAP7_75t_SL AO22 AO22x1_ASAP7_75t_L
    NAND2 NAND2x1_ASAP7_75t_L NOR2 NOR2x1_ASAP7_75t_L OR2 OR2x2_ASAP7_75t_L XOR2 XOR2x1_ASAP7_75t_L
}

eco_index_fill

# A crowded place has more signal pins round it than 99 in 100 of the placed
# cells. The router left knots that no reroute opened where ECO gates sat in
# such places.
set crowding {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    lassign [eco_centre $inst] x y
    lappend crowding [eco_crowding $x $y]
}
set crowding [lsort -integer $crowding]
set crowded [lindex $crowding [expr {int(0.99 * [llength $crowding])}]]

proc pool_tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { $iterm connect $net }
    }
}

global_route -start_incremental -allow_congestion

# Map: in the order of the change, so that a gate fed by another is placed
# from its driver's spare. The crowding weights are those of the released
# all-layer ECO (slice-revb-eco-8).
set ::eco_driver_at [dict create]
set pool {}
set map {}
set numbers [dict create]
foreach gate $::eco_gates {
    lassign $gate label function inputs output group
    set anchor [eco_gate_anchor $label $inputs $output $group $::env(PPC_POOL_AT_LOADS)]
    set master [dict get $pool_masters $function]
    regsub {_ASAP7_75t_.*} $master {} kind
    set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
    dict set numbers $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_pool_${kind}_$number]
    eco_place $inst $anchor [expr {$function eq "AND2F" ? 0.01 : 0.05}] 12 $crowded
    dict set ::eco_driver_at [$output getName] [eco_centre $inst]
    set feeds -
    foreach move $::eco_moves {
        if {[lindex $move 1] eq $output} { set feeds [lindex $move 0] }
    }
    lappend pool $inst
    lappend map [list $label $function $group [$inst getName] $master {*}[eco_centre $inst] {*}$anchor $feeds]
}
foreach gate $::eco_gates { odb::dbNet_destroy [lindex $gate 3] }

# Local tie cells: a spare takes the nearest tie within reach that has room,
# else a new one beside it
set tie_reach [expr {round($::env(PPC_POOL_TIE_REACH) * $scale)}]
set tie_fanout $::env(PPC_POOL_TIE_FANOUT)
set ties {}
foreach inst $pool {
    lassign [eco_centre $inst] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $ties]} {incr index} {
        lassign [lindex $ties $index] tie net tie_x tie_y loads
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        if {$distance > $tie_reach || $loads >= $tie_fanout} continue
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        set number [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_pool_tie_$number]
        set net [odb::dbNet_create $block spare_pool_low_$number]
        [$tie findITerm L] connect $net
        eco_place $tie [list $x $y] 0.05 12 $crowded
        $tie setDoNotTouch 1
        lappend ties [list $tie $net {*}[eco_centre $tie] 0]
        set best $number
    }
    lassign [lindex $ties $best] tie net tie_x tie_y loads
    pool_tie_inputs $inst $net
    lset ties $best 4 [expr {$loads + 1}]
    $inst setDoNotTouch 1
}

# Reserve for one later change of unknown form: half again of the map's
# count of each kind, in the slow flavour. Today's clumps hold most of it,
# and a kind that they hold too few of gets more spares beside them, on the
# clump's tie.
set needed [dict create]
foreach row $map {
    regsub {_ASAP7_75t_.*} [lindex $row 4] {} kind
    dict incr needed $kind
}
set clumps {texel miss}
set reserve {}
set reserve_counts {}
set turn 0
dict for {kind count} $needed {
    set held 0
    set last [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^spare_(texel|miss)_${kind}_(\[0-9\]+)\$" [$inst getName] -> clump number]} {
            incr held
            if {![dict exists $last $clump] || $number > [dict get $last $clump]} { dict set last $clump $number }
        }
    }
    set want [expr {($count + 1) / 2}]
    for {set extra 0} {$held + $extra < $want} {incr extra} {
        set clump [lindex $clumps [expr {$turn % 2}]]
        incr turn
        set number [expr {[dict get $last $clump] + 1}]
        dict set last $clump $number
        set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] spare_${clump}_${kind}_$number]
        eco_place $inst [eco_group_centre $clump] 0.05 12 $crowded
        pool_tie_inputs $inst [$block findNet spare_${clump}_low]
        $inst setDoNotTouch 1
        lappend reserve $inst
    }
    lappend reserve_counts [list $kind $want $held [expr {max($want - $held, 0)}]]
}

# Step path: the fast flavour, in place, for the cells that the cross step
# needs for its mask
set swapped {}
foreach name $::env(PPC_POOL_FAST_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    set master [$inst getMaster]
    set fast [$db findMaster [regsub {_L$} [$master getName] _SL]]
    if {$fast eq "NULL" || $fast eq $master} { error "no fast flavour for $name ([$master getName])" }
    $inst swapMaster $fast
    lappend swapped "$name [$master getName] [$fast getName]"
}

global_connect
global_route -end_incremental -allow_congestion

set ::rerouted [dict create]
foreach row $ties { dict set ::rerouted [[lindex $row 1] getName] [lindex $row 1] }
set progress [open $out/reports/route_rounds.txt w]
eco_route_detailed 1
set count [eco_route_violations]
puts $progress "tie nets: $count violations"
set count [eco_route_clean_up $progress $count 4]
close $progress

lassign [eco_route_timing $::env(PPC_POOL_SDC) {u_datapath.cross_step_x*/D u_datapath.left_step_x*/D}] \
    setup_slack hold_slack steps

set fill_before [llength [$block getInsts]]
filler_placement -prefix FILLER_POOL_ $::env(FILL_CELLS)
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
check_placement -verbose

# records: the map, the pool by kind and region, the reserve and the step slack
proc pool_microns {value} { format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
set record [open $out/reports/pool_map.txt w]
puts $record "# label function group spare master x y anchor_x anchor_y feeds (um)"
foreach row $map {
    lassign $row label function group name master x y anchor_x anchor_y feeds
    puts $record [join [list $label $function $group $name $master [pool_microns $x] [pool_microns $y] \
        [pool_microns $anchor_x] [pool_microns $anchor_y] $feeds] " "]
}
close $record

set regions [dict create]
foreach row $map {
    lassign $row label function group name master x y
    set key "$master $group"
    if {![dict exists $regions $key]} { dict set regions $key [list 0 $x $y $x $y] }
    lassign [dict get $regions $key] count x0 y0 x1 y1
    dict set regions $key [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
set record [open $out/reports/pool.txt w]
puts $record "# part master group count x_min y_min x_max y_max (um)"
foreach key [lsort [dict keys $regions]] {
    lassign [dict get $regions $key] count x0 y0 x1 y1
    puts $record "mapped $key $count [pool_microns $x0] [pool_microns $y0] [pool_microns $x1] [pool_microns $y1]"
}
puts $record "ties TIELOx1_ASAP7_75t_L pool [llength $ties] - - - -"
puts $record "# reserve: kind wanted held_in_clumps added"
foreach row $reserve_counts { puts $record "reserve [join $row " "]" }
close $record

set record [open $out/reports/step_slack.txt w]
puts $record "# register input, setup slack at the slow corner (ps)"
foreach row $steps { puts $record [format "%s %.1f" [lindex $row 0] [lindex $row 1]] }
close $record

set record [open $out/reports/pool_summary.txt w]
puts $record "mapped spares [llength $pool]"
puts $record "tie cells [llength $ties]"
puts $record "reserve spares added [llength $reserve]"
puts $record "crowded above $crowded pins"
puts $record "cells swapped to the fast flavour [llength $swapped]: [join $swapped {; }]"
puts $record "fill removed $::eco_fill_removed"
puts $record "fill added $fill_added"
puts $record "nets routed [dict size $::rerouted]"
puts $record "router violations [eco_route_violations]"
if {[info exists ::env(PPC_ECO_WIRING_CHECK)]} {
    puts $record "wiring faults [uplevel #0 $::env(PPC_ECO_WIRING_CHECK)]"
} else {
    puts $record "wiring faults unchecked"
}
puts $record [format "setup WNS slow %.1f ps, hold WNS fast %.1f ps, step registers worst %.1f ps" \
    $setup_slack $hold_slack [lindex $steps 0 1]]
close $record

write_db $::env(PPC_POOL_ODB)
