# Gates of a functional ECO on a routed database: registers found by their RTL
# names, new gates recorded at existing nets, then mapped onto spare cells, or
# onto new cells put into the fill near where they should sit

# registers by RTL name, without the register suffix of synthesis
proc eco_index_registers {} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z_]+_$} $name {} name
        if {[dict exists $::eco_registers $name]} { error "two registers named $name" }
        dict set ::eco_registers $name $inst
    }
}

proc eco_register {name} {
    if {![dict exists $::eco_registers $name]} { error "no register $name" }
    dict get $::eco_registers $name
}

# Scan flops give the register's value inverted on QN only.
proc eco_register_n {name} {
    set iterm [[eco_register $name] findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "register $name has no QN net" }
    $iterm getNet
}

proc eco_register_d {name} {
    set net [[[eco_register $name] findITerm D] getNet]
    if {$net eq "NULL"} { error "register $name has no D net" }
    return $net
}

# Each entry: label, function, input nets, output net, spare group
set ::eco_gates {}
set ::eco_moves {}
set ::eco_crowding_scale 1

proc eco_gate {group label function args} {
    set block [ord::get_db_block]
    set name eco_revb_$label
    if {[$block findNet $name] ne "NULL"} { error "net $name exists" }
    set net [odb::dbNet_create $block $name]
    lappend ::eco_gates [list $label $function $args $net $group]
    return $net
}

# Batches of at most size gates, as first and last index
proc eco_batches {size} {
    set batches {}
    set count [llength $::eco_gates]
    for {set start 0} {$start < $count} {incr start $size} {
        lappend batches [list $start [expr {min($start + $size, $count) - 1}]]
    }
    return $batches
}

# The register's D pin leaves its net for the given one.
proc eco_drive {register net} {
    lappend ::eco_moves [list $register $net]
}

# Masters that can serve each function, and the pins that take its inputs; the
# other inputs of a spare stay on its tie-low net.
set ::eco_forms {
    AND2  {{AND2x2 {A B}} {AO22x1 {A1 A2}} {MAJx2 {A B}}}
    AND2F {{AND2x2 {B A}}}
    AO22  {{AO22x1 {A1 A2 B1 B2}}}
    NAND2 {{NAND2x1 {A B}} {AOI21x1 {A1 A2}} {OAI21x1 {A1 B}}}
    NOR2  {{NOR2x1 {A B}}}
    OR2   {{OR2x2 {A B}}}
    XOR2  {{XOR2x1 {A B}}}
    INV   {{INVx1 {A}}}
    BUF   {{BUFx2 {A}}}
}

# Functions that are always new cells of the given flavour. AND2F masks a
# register input that had little slack in revision A, so it takes no slow
# spare, and the late input goes to the faster pin B.
set ::eco_flavours {AND2F SL}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free spares by group: gates whose output is still open
proc eco_free_spares {} {
    set spares [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([a-z]+)_([A-Za-z0-9]+)_[0-9]+$} $name -> group kind]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
        dict lappend spares $group $inst
    }
    return $spares
}

proc eco_master_name {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} name
    return $name
}

# Where a gate should sit: beside the register it feeds, else the middle of
# its input nets, each taken at the middle of the cells on it. Taken at the
# drivers alone, gates that read a register group sat in its crowd, where
# the router left knots.
proc eco_anchor {inputs output fallback} {
    foreach move $::eco_moves {
        lassign $move register net
        if {$net eq $output} { return [eco_centre [eco_register $register]] }
    }
    set points {}
    foreach net $inputs {
        if {[dict exists $::eco_driver_at [$net getName]]} {
            lappend points [dict get $::eco_driver_at [$net getName]]
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            lassign [eco_centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} { lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
    if {![llength $points]} { return $fallback }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc eco_group_centre {group} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_${group}_* [$inst getName]]} continue
        lassign [eco_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { error "no spare cells of group $group" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Chooses a cell for every recorded gate, in order: the nearest free spare that
# can serve it in its own group, else in another group, within reach (um) of
# where the gate should sit, else a new cell there. Nothing is wired yet.
proc eco_choose_cells {reach} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spares [eco_free_spares]
    set groups [dict keys $spares]
    set reach [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set ::eco_driver_at [dict create]
    set ::eco_choice {}
    set ::eco_used {}
    set ::eco_new {}
    set ::eco_anchors [dict create]

    foreach gate $::eco_gates {
        lassign $gate label function inputs output group
        set forms [dict get $::eco_forms $function]
        set anchor [eco_anchor $inputs $output [eco_group_centre $group]]
        lassign $anchor anchor_x anchor_y

        set choice {}
        set searches [concat [list $group] [lsearch -all -inline -not $groups $group]]
        if {[dict exists $::eco_flavours $function]} { set searches {} }
        foreach search $searches {
            set best_distance -1
            foreach inst [dict get $spares $search] {
                set form [lsearch -inline -index 0 $forms [eco_master_name $inst]]
                if {$form eq ""} continue
                lassign [eco_centre $inst] x y
                set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                if {$distance > $reach} continue
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set choice [list $inst [lindex $form 1] $search]
                }
            }
            if {[llength $choice]} break
        }

        if {[llength $choice]} {
            lassign $choice inst pins found
            dict set spares $found [lsearch -all -inline -not -exact [dict get $spares $found] $inst]
            $inst setDoNotTouch 0
            lappend ::eco_used $inst
            dict set ::eco_driver_at [$output getName] [eco_centre $inst]
        } else {
            # made when its batch is wired, so that no earlier route meets it
            lassign [lindex $forms 0] kind pins
            set flavour L
            if {[dict exists $::eco_flavours $function]} { set flavour [dict get $::eco_flavours $function] }
            if {[$db findMaster ${kind}_ASAP7_75t_$flavour] eq "NULL"} { error "no master ${kind}_ASAP7_75t_$flavour" }
            set inst [list new ${kind}_ASAP7_75t_$flavour]
            dict set ::eco_anchors eco_revb_cell_$label $anchor
            dict set ::eco_driver_at [$output getName] $anchor
        }
        lappend ::eco_choice [list $inst $pins]
    }
}

# The used inputs of the chosen spares leave their tie nets, all at once, so
# that the tie nets are routed again only once. Returns those nets.
proc eco_release_spares {} {
    set released [dict create]
    foreach gate $::eco_gates choice $::eco_choice {
        lassign $choice inst pins
        if {[lindex $inst 0] eq "new"} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict set released [$net getName] $net
            $iterm disconnect
        }
    }
    return $released
}

# Wires the gates first to last, making their new cells at the places they
# should sit; registers fed by them take their new D nets. Returns the nets
# whose pins changed and the new cells.
proc eco_connect {first last} {
    set block [ord::get_db_block]
    set touched [dict create]
    set new_cells {}
    for {set index $first} {$index <= $last} {incr index} {
        lassign [lindex $::eco_gates $index] label function inputs output group
        lassign [lindex $::eco_choice $index] inst pins
        if {[lindex $inst 0] eq "new"} {
            set master [[ord::get_db] findMaster [lindex $inst 1]]
            set inst [odb::dbInst_create $block $master eco_revb_cell_$label]
            set crowding [expr {[dict exists $::eco_flavours $function] ? min(0.01 * $::eco_crowding_scale, 0.04)
                : 0.05 * $::eco_crowding_scale}]
            eco_place $inst [dict get $::eco_anchors eco_revb_cell_$label] $crowding
            lappend ::eco_new $inst
            lappend new_cells $inst
            lset ::eco_choice $index 0 $inst
        }
        foreach pin $pins net $inputs {
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] $net
        }
        [$inst findITerm Y] connect $output
        dict set touched [$output getName] $output
        foreach move $::eco_moves {
            lassign $move register net
            if {$net ne $output} continue
            set iterm [[eco_register $register] findITerm D]
            set old [$iterm getNet]
            dict set touched [$old getName] $old
            $iterm disconnect
            $iterm connect $net
        }
    }
    list $touched $new_cells
}

# the cell that serves each gate, for the record
proc eco_cell_list {} {
    set rows {}
    foreach gate $::eco_gates choice $::eco_choice {
        set inst [lindex $choice 0]
        lappend rows [list [lindex $gate 0] [lindex $gate 1] [$inst getName] [eco_master_name $inst]]
    }
    return $rows
}

# Free room is fill: every row's fill cells by place, as x, end and cell.
proc eco_index_fill {} {
    set ::eco_fill [dict create]
    set ::eco_rows [dict create]
    set ::eco_fill_removed 0
    foreach row [[ord::get_db_block] getRows] {
        dict set ::eco_rows [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set ::eco_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lassign [$inst getLocation] x y
            dict lappend ::eco_fill $y [list $x [expr {$x + [$master getWidth]}] $inst]
        } else {
            eco_count_pins $inst
        }
    }
    dict for {y cells} $::eco_fill {
        dict set ::eco_fill $y [lsort -integer -index 0 $cells]
    }
}

# Signal pins by bins of 1 um by a row, for the crowding round a place
proc eco_count_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { incr count }
    }
    if {!$count} return
    lassign [eco_centre $inst] x y
    dict incr ::eco_pins "[expr {$x / 1000}],[expr {$y / 270}]" $count
}

proc eco_crowding {x y} {
    set column [expr {$x / 1000}]
    set row [expr {$y / 270}]
    set count 0
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key "[expr {$column + $i}],[expr {$row + $j}]"
            if {[dict exists $::eco_pins $key]} { incr count [dict get $::eco_pins $key] }
        }
    }
    return $count
}

# A new cell goes where fill lies near its anchor, in a row within reach (um)
# of it: the fill under it is removed, and nothing else moves. Filler
# placement closes the gaps after routing. Each pin in the 5 um by 5 rows
# round a place costs as much as crowding um of distance, because the router
# left violations where new cells sat among many pins. A place with more
# pins round it than limit, where one is given, is not taken at all.
proc eco_place {inst anchor crowding {reach 12} {limit 0}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set site [[$master getSite] getWidth]
    set reach [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign $anchor anchor_x anchor_y
    set want_x [expr {$anchor_x - $width / 2}]

    set best {}
    dict for {y cells} $::eco_fill {
        set row_distance [expr {abs($y + $height / 2 - $anchor_y)}]
        if {$row_distance > $reach} continue
        # runs of abutting fill
        set run_start -1
        set run_end -1
        foreach cell [concat $cells {{-1 -1 {}}}] {
            lassign $cell x end
            if {$x == $run_end} {
                set run_end $end
                continue
            }
            if {$run_end - $run_start >= $width} {
                set place [expr {min(max($want_x, $run_start), $run_end - $width)}]
                set place [expr {$run_start + (($place - $run_start) / $site) * $site}]
                set pins [eco_crowding [expr {$place + $width / 2}] $y]
                if {$limit > 0 && $pins > $limit} {
                    set run_start $x
                    set run_end $end
                    continue
                }
                set cost [expr {abs($place - $want_x) + $row_distance
                    + $crowding * 1000 * $pins}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $place $y]
                }
            }
            set run_start $x
            set run_end $end
        }
    }
    if {![llength $best]} { error "no free room for [$inst getName] within reach" }

    lassign $best distance place y
    set kept {}
    foreach cell [dict get $::eco_fill $y] {
        lassign $cell x end fill
        if {$end > $place && $x < $place + $width} {
            odb::dbInst_destroy $fill
            incr ::eco_fill_removed
        } else {
            lappend kept $cell
        }
    }
    dict set ::eco_fill $y $kept
    $inst setOrient [dict get $::eco_rows $y]
    $inst setLocation $place $y
    $inst setPlacementStatus PLACED
    eco_count_pins $inst
}
