# Scan chains stitched by location after global placement. The scan flops are cut
# into equal vertical strips, one chain each, which runs north through the west half
# of its strip and back south through the east half, so that it starts and ends
# near its pins on the south edge.
#
# With the order "gate", each strip takes the flops of one clock gate after
# another instead, west to east, running north and south by turns. Flops behind
# different gates share the tree only down to the gates, and hold takes the OCV
# of both branches below, so a chain that mixes them needs hold buffers at most of
# its scan inputs. Such a chain starts wherever its first group lies.

proc ppc_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# net on a flop's clock pin: before the tree, one net a clock gate
proc ppc_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

proc ppc_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc ppc_scan_stitch {count in_port out_port report {order location} {avoid_last *stage1_q*}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list {*}[ppc_center $inst] $inst]
        }
    }
    if {[llength $flops] < $count} { error "only [llength $flops] scan flops for $count chains" }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]

    set out [open $report w]
    puts $out "chain  flops  first  last"
    for {set i 0} {$i < $count} {incr i} {
        set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]

        if {$order eq "gate"} {
            set chain [ppc_chain_by_gate $strip]
        } else {
            # north through the west half, south through the east half
            set half [expr {[llength $strip] / 2}]
            set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
            set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
            set chain [lmap entry [concat $west $east] { lindex $entry 2 }]
        }

        # A chain must not end on a synchronizer's first stage, whose output is the
        # asynchronous sample: take the last flop of another kind for the end.
        if {[string match $avoid_last [[lindex $chain end] getName]]} {
            for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
                if {![string match $avoid_last [[lindex $chain $k] getName]]} break
            }
            if {$k < 0} { error "chain $i holds synchronizer stages only" }
            set tail [lindex $chain $k]
            set chain [lreplace $chain $k $k]
            lappend chain $tail
        }

        # stitch: scan_in, then each QN into the next SI, the last QN to scan_out
        set previous [ppc_port_net $block "${in_port}\[$i\]"]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
                $qn connect $previous
            }
        }
        ppc_connect_output $block "${out_port}\[$i\]" $previous
        puts $out [format "%5d  %5d  %s  %s" $i [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    close $out
    puts "Scan: $total flops in $count chains"
}

# a strip's flops by clock net, each group in one pass
proc ppc_chain_by_gate {strip} {
    set groups [dict create]
    foreach entry $strip {
        dict lappend groups [ppc_clock_net [lindex $entry 2]] $entry
    }
    set passes {}
    dict for {net members} $groups {
        set x [::tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]]
        lappend passes [list [expr {$x / [llength $members]}] $members]
    }
    set chain {}
    set north 1
    foreach pass [lsort -real -index 0 $passes] {
        set direction [expr {$north ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 1 [lindex $pass 1]] {
            lappend chain [lindex $entry 2]
        }
        set north [expr {!$north}]
    }
    return $chain
}

# Move an output port onto a net, and remove the tie cell that drove it before.
proc ppc_connect_output {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && $old ne $net} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
}

# A scan output leaves through a buffer of its own beside its pin, so that the
# top's scan wire does not load the last flop's functional net.
proc ppc_buffer_output {block name master} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${base}_buffer"]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $bterm disconnect
    set output [odb::dbNet_create $block "${base}_buffered"]
    $bterm connect $output
    [$buffer findITerm Y] connect $output
}
