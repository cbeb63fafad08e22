# Pins in groups along the die edges, in bit order, on tracks

# Ports named or matched by the patterns, sorted by name and then by bit
proc ppc_ports {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {$name eq $pattern || [string match $pattern $name]} { lappend found $name; break }
        }
    }
    lsort -command ppc_compare_ports $found
}

proc ppc_compare_ports {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

# Spread the ports evenly from begin to end (um) along one edge: west, east, north or south.
proc ppc_place_pin_group {patterns edge begin end} {
    set ports [ppc_ports $patterns]
    if {![llength $ports]} { error "no port matches $patterns" }
    set die [[ord::get_db_block] getDieArea]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($scale)}]
    set height [expr {[$die yMax] / double($scale)}]
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($end - $begin) / double($count - 1) : 0}]
    set at $begin
    foreach port $ports {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
    return $count
}

# Stop on ports that no group placed
proc ppc_check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} { error "ports without a pin place: [lrange $missing 0 20]" }
}
