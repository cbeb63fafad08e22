# Where a gate of the spare map sits: beside the register it feeds, else the
# middle of its inputs. A gate named in at_loads sits at the middle of the
# registers that its loads feed, because its long wires to those loads ran
# along an SRAM's pin edge, where the metal-only ECO left spacing violations.
proc eco_load_anchor {output} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach gate $::eco_gates {
        if {$output ni [lindex $gate 2]} continue
        set register {}
        foreach move $::eco_moves {
            if {[lindex $move 1] eq [lindex $gate 3]} { set register [lindex $move 0] }
        }
        if {$register eq ""} { error "gate [lindex $gate 0] reads $output and feeds no register" }
        lassign [eco_centre [eco_register $register]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { error "no gate reads $output" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc eco_gate_anchor {label inputs output group at_loads} {
    if {$label in $at_loads} { return [eco_load_anchor $output] }
    eco_anchor $inputs $output [eco_group_centre $group]
}
