# Revision B by metal alone, on revision A's routed slice with its spare pool.
# Each gate takes a free spare of its kind and flavour; no cell is added,
# removed, moved or resized, and no fill moves. Only the nets whose pins
# change are routed again.
set script_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set out $::env(PPC_ECO_DIR)
file mkdir $out/reports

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

source $script_dir/eco_cells.tcl
source $script_dir/eco_route.tcl
source $script_dir/eco_anchor.tcl
source $script_dir/revb_logic.tcl

# spare master and input pins of each function, as the pool was built
set metal_forms {
    AND2 {AND2x2_ASAP7_75t_L {A B}} AND2F {AND2x2_ASAP7_75t_SL {B A}} AO22 {AO22x1_ASAP7_75t_L {A1 A2 B1 B2}}
    NAND2 {NAND2x1_ASAP7_75t_L {A B}} NOR2 {NOR2x1_ASAP7_75t_L {A B}} OR2 {OR2x2_ASAP7_75t_L {A B}}
    XOR2 {XOR2x1_ASAP7_75t_L {A B}}
}

# Each gate in order takes the nearest free spare of its master, measured
# from where the map put the gate, so that a gate fed by another is measured
# from its driver's spare. A gate with no spare within reach stops the run.
set reach [expr {round($::env(PPC_ECO_SPARE_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set free {}
dict for {group spares} [eco_free_spares] { lappend free {*}$spares }
set ::eco_driver_at [dict create]
set ::eco_choice {}
set ::eco_used {}
set ::eco_new {}
set distances {}
foreach gate $::eco_gates {
    lassign $gate label function inputs output group
    lassign [dict get $metal_forms $function] master pins
    lassign [eco_gate_anchor $label $inputs $output $group $::env(PPC_ECO_AT_LOADS)] anchor_x anchor_y
    set best {}
    foreach inst $free {
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [eco_centre $inst] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 1])} { set best [list $inst $distance] }
    }
    if {![llength $best]} { error "no free $master within reach of gate $label" }
    lassign $best inst distance
    set free [lsearch -all -inline -not -exact $free $inst]
    $inst setDoNotTouch 0
    lappend ::eco_used $inst
    lappend ::eco_choice [list $inst $pins]
    lappend distances $distance
    dict set ::eco_driver_at [$output getName] [eco_centre $inst]
}

set ::rerouted [dict create]
set progress [open $out/reports/route_rounds.txt w]
proc metal_route {label edit} {
    global_route -start_incremental -allow_congestion
    uplevel 1 $edit
    global_route -end_incremental -allow_congestion
    eco_route_detailed 1
    set count [eco_route_violations]
    puts $::progress "$label: $count violations"
    flush $::progress
    return $count
}

metal_route "spare inputs off their tie nets" {
    set ::rerouted [dict merge $::rerouted [eco_release_spares]]
}

# Gates are wired and routed a few at a time, because the router closed a
# change of a few gates but not all of them at once.
foreach range [eco_batches $::env(PPC_ECO_BATCH)] {
    lassign $range first last
    set count [metal_route "gates $first to $last" {
        lassign [eco_connect $first $last] touched new_cells
        if {[llength $new_cells]} { error "the metal-only ECO made new cells" }
        set ::rerouted [dict merge $::rerouted $touched]
    }]
}
set count [eco_route_clean_up $progress $count 4]
close $progress

lassign [eco_route_timing $::env(PPC_ECO_SDC) {u_datapath.cross_step_x*/D u_datapath.left_step_x*/D}] \
    setup_slack hold_slack steps
foreach inst $::eco_used { $inst setDoNotTouch 1 }
check_placement -verbose

set record [open $out/reports/eco_cells.txt w]
puts $record "# label function cell master distance_um"
foreach entry [eco_cell_list] distance $distances {
    puts $record "[join $entry " "] [format %.2f [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]"
}
close $record
set record [open $out/reports/nets_rerouted.txt w]
foreach name [lsort [dict keys $::rerouted]] { puts $record $name }
close $record
set record [open $out/reports/step_slack.txt w]
puts $record "# register input, setup slack at the slow corner (ps)"
foreach row $steps { puts $record [format "%s %.1f" [lindex $row 0] [lindex $row 1]] }
close $record
set record [open $out/reports/eco_summary.txt w]
puts $record "gates [llength $::eco_gates]"
puts $record "spares used [llength $::eco_used]"
puts $record "registers rewired [llength $::eco_moves]"
puts $record "nets rerouted [dict size $::rerouted]"
puts $record "router violations [eco_route_violations]"
if {[info exists ::env(PPC_ECO_WIRING_CHECK)]} {
    puts $record "wiring faults [uplevel #0 $::env(PPC_ECO_WIRING_CHECK)]"
} else {
    puts $record "wiring faults unchecked"
}
puts $record [format "setup WNS slow %.1f ps, hold WNS fast %.1f ps, step registers worst %.1f ps" \
    $setup_slack $hold_slack [lindex $steps 0 1]]
close $record

write_db $out/ppc_slice_revb.odb
