# Revision B at the existing nets of the slice: the edge compares and the
# weight, corner and bank masks of stage C, the right column select of stage R
# and the left and cross step masks of stage X.
# Registers give their value inverted (QN), so most gates take the inverted bits.

proc revb_bits {register low count} {
    set nets {}
    for {set i 0} {$i < $count} {incr i} {
        lappend nets [eco_register_n "$register\[[expr {$low + $i}]\]"]
    }
    return $nets
}

# Inverted edge flag, 0 exactly where position + 1 = size (12-bit position,
# 13-bit size). With d = position ^ size, the sum equals the size when d[0] is
# set and each bit i + 1 of d is set exactly where the carry passes bit i,
# which is where position is 1 and size is 0 (d[i] & ~size[i]).
proc revb_edge_n {axis position_n size_n} {
    for {set i 0} {$i < 12} {incr i} {
        set d($i) [eco_gate miss ${axis}_d$i XOR2 [lindex $position_n $i] [lindex $size_n $i]]
    }
    for {set i 0} {$i < 12} {incr i} {
        set carry_n($i) [eco_gate miss ${axis}_carry_n$i NAND2 $d($i) [lindex $size_n $i]]
    }
    set terms [list $d(0)]
    for {set i 0} {$i < 11} {incr i} {
        lappend terms [eco_gate miss ${axis}_bit[expr {$i + 1}] XOR2 $d([expr {$i + 1}]) $carry_n($i)]
    }
    # size[12] against the carry out of bit 11; position[12] is 0
    set top_wrong [eco_gate miss ${axis}_bit12_n XOR2 [lindex $size_n 12] $carry_n(11)]

    # all twelve terms, and not the top
    set pairs {}
    foreach {a b} $terms {
        lappend pairs [eco_gate miss ${axis}_pair[llength $pairs]_n NAND2 $a $b]
    }
    set quad0 [eco_gate miss ${axis}_quad0 NOR2 [lindex $pairs 0] [lindex $pairs 1]]
    set quad1 [eco_gate miss ${axis}_quad1 NOR2 [lindex $pairs 2] [lindex $pairs 3]]
    set quad2 [eco_gate miss ${axis}_quad2 NOR2 [lindex $pairs 4] [lindex $pairs 5]]
    set low_n [eco_gate miss ${axis}_low_n NAND2 $quad0 $quad1]
    set low [eco_gate miss ${axis}_low NOR2 $low_n $top_wrong]
    eco_gate miss ${axis}_edge_n NAND2 $low $quad2
}

# 1 where any of eight inverted bits is 0, that is where the weight is not 0
proc revb_any {group label bits_n} {
    set pairs {}
    foreach {a b} $bits_n {
        lappend pairs [eco_gate $group ${label}_pair[llength $pairs] NAND2 $a $b]
    }
    set none0 [eco_gate $group ${label}_none0 NOR2 [lindex $pairs 0] [lindex $pairs 1]]
    set none1 [eco_gate $group ${label}_none1 NOR2 [lindex $pairs 2] [lindex $pairs 3]]
    eco_gate $group $label NAND2 $none0 $none1
}

eco_index_registers

# stage C: request fields x0 [39:28], fx [27:20], y0 [19:8], fy [7:0]
set request u_coord.c_request
set x0_n [revb_bits $request 28 12]
set y0_n [revb_bits $request 8 12]
set fx_n [revb_bits $request 20 8]
set fy_n [revb_bits $request 0 8]
set width_n [revb_bits u_coord.c_width 0 13]
set height_n [revb_bits u_coord.c_height 0 13]

set x_edge_n [revb_edge_n x $x0_n $width_n]
set y_edge_n [revb_edge_n y $y0_n $height_n]

# weights: stage T side fields fx [20:13] and fy [12:5]
for {set i 0} {$i < 8} {incr i} {
    set register "u_tag_array.t_side\[[expr {13 + $i}]\]"
    eco_drive $register [eco_gate miss fx$i AND2 [eco_register_d $register] $x_edge_n]
    set register "u_tag_array.t_side\[[expr {5 + $i}]\]"
    eco_drive $register [eco_gate miss fy$i AND2 [eco_register_d $register] $y_edge_n]
}

# right column and bottom row used: weight not 0 after the edge rule
set fx_any [revb_any miss fx_any $fx_n]
set fy_any [revb_any miss fy_any $fy_n]
set right_used [eco_gate miss right_used AND2 $x_edge_n $fx_any]
set right_used_n [eco_gate miss right_used_n NAND2 $x_edge_n $fx_any]
set bottom_used [eco_gate miss bottom_used AND2 $y_edge_n $fy_any]
set bottom_used_n [eco_gate miss bottom_used_n NAND2 $y_edge_n $fy_any]

# corners needed: 1 needs the right column, 2 the bottom row, 3 both
set register u_tag_array.t_needed\[1\]
eco_drive $register [eco_gate miss needed1 AND2 [eco_register_d $register] $right_used]
set register u_tag_array.t_needed\[2\]
eco_drive $register [eco_gate miss needed2 AND2 [eco_register_d $register] $bottom_used]
set both_used [eco_gate miss both_used AND2 $right_used $bottom_used]
set register u_tag_array.t_needed\[3\]
eco_drive $register [eco_gate miss needed3 AND2 [eco_register_d $register] $both_used]

# Bank enables. Bank {r, w} reads the right column where x0[3] != w and the
# bottom row where y0[0] != r, and keeps its enable only where that is used.
set x3_n [lindex $x0_n 3]
set y0_bit0_n [lindex $y0_n 0]
set column_ok(0) [eco_gate miss column_ok0 OR2 $x3_n $right_used]
set column_ok(1) [eco_gate miss column_ok1 NAND2 $x3_n $right_used_n]
set row_ok(0) [eco_gate miss row_ok0 OR2 $y0_bit0_n $bottom_used]
set row_ok(1) [eco_gate miss row_ok1 NAND2 $y0_bit0_n $bottom_used_n]
for {set bank 0} {$bank < 4} {incr bank} {
    set ok [eco_gate miss bank_ok$bank AND2 $column_ok([expr {$bank & 1}]) $row_ok([expr {$bank >> 1}])]
    set register "u_tag_array.t_bank\[[expr {4 * $bank + 3}]\]"
    eco_drive $register [eco_gate miss bank_enable$bank AND2 [eco_register_d $register] $ok]
}

# Stage R: where fx is 0 the right column takes the left column's select
# (AO22 as a select between the two decoded D nets).
set fx_a_n [revb_bits u_datapath.fx_a 0 8]
set pairs {}
foreach {a b} $fx_a_n {
    lappend pairs [eco_gate texel right_used_a_pair[llength $pairs] NAND2 $a $b]
}
set none0 [eco_gate texel right_used_a_none0 NOR2 [lindex $pairs 0] [lindex $pairs 1]]
set none1 [eco_gate texel right_used_a_none1 NOR2 [lindex $pairs 2] [lindex $pairs 3]]
set right_used_a [eco_gate texel right_used_a NAND2 $none0 $none1]
set right_unused_a [eco_gate texel right_unused_a AND2 $none0 $none1]
for {set k 0} {$k < 16} {incr k} {
    set register "u_datapath.right_select_r\[$k\]"
    eco_drive $register [eco_gate texel right_select$k AO22 [eco_register_d $register] $right_used_a \
        [eco_register_d "u_datapath.left_select_r\[$k\]"] $right_unused_a]
}

# Stage X: the left and cross steps are 0 where fy is 0. The masks sit at the
# step registers, taken in their order along the rows, so that each batch is
# a small patch of the layout.
set bottom_used_r [revb_any texel bottom_used_r [revb_bits u_datapath.fy_r 0 8]]
set masks {}
foreach {step width} {left_step_x 9 cross_step_x 10} {
    for {set i 0} {$i < $width} {incr i} {
        set register "u_datapath.$step\[$i\]"
        lassign [eco_centre [eco_register $register]] x y
        lappend masks [list $y $x $step $i $register]
    }
}
foreach mask [lsort -integer -index 0 [lsort -integer -index 1 $masks]] {
    lassign $mask y x step i register
    eco_drive $register [eco_gate texel $step$i AND2F [eco_register_d $register] $bottom_used_r]
}
