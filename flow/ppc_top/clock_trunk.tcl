# Clock trunk of the top, built before the tree builder runs. The clk pin feeds
# one root buffer at the south end of each strip over a wire in the south
# margin. From each root, a chain of equal depth runs up the strip to a tap at
# every slice row. A tap drives its slice's clock pin over a wire of its own
# along the row's channel, and the root of that row's leaf cluster, the strip's
# registers of that row. The tree builder then fills in the leaf clusters only.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
source $::env(PPC_TOP_DIR)/geometry.tcl

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
set chain_depth 3

proc ppc_trunk_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes its driver's name with _net added, because the sign-off's netlist
# reader refuses a cell and a net of one name.
proc ppc_trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Strips: the x of the trunk and of the taps at the strip's edge nearest the
# slices, and the slices that each strip clocks. Lane i sits in row i/2 and
# column i mod 2.
set west_x0 $core_x0
set west_x1 [expr {[lindex $column_x 0] - $slice_halo}]
set east_x0 [expr {[lindex $column_x 1] + $slice_width + $slice_halo}]
set east_x1 $core_x1
set strips [dict create \
    west [dict create trunk_x [expr {($west_x0 + $west_x1) / 2}] tap_x [expr {$west_x1 - 2.0}] slices {0 2 4}] \
    east [dict create trunk_x [expr {($east_x0 + $east_x1) / 2}] tap_x [expr {$east_x0 + 0.5}] slices {1 3 5}]]

# Leaf clusters: every load of clk but the slices goes to the row of its strip
# that is nearest, measured at the middle of the slice rows.
set clock_net [[$block findBTerm clk] getNet]
set ::row_middle {}
foreach y $row_y { lappend ::row_middle [expr {$y + $slice_height / 2}] }
set ::middle_x [expr {($west_x1 + $east_x0) / 2}]
foreach strip {west east} { foreach row {0 1 2} { set cluster($strip,$row) {} } }
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_slice* [$inst getName]]} {
        lappend slice_pins $iterm
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set strip [expr {$x < $::middle_x ? "west" : "east"}]
    set best 0
    foreach row {1 2} {
        if {abs($y - [lindex $::row_middle $row]) < abs($y - [lindex $::row_middle $best])} { set best $row }
    }
    lappend cluster($strip,$best) $iterm
}

# root buffers, fed over the south margin
set root_y [expr {$core_y0 + 1.0}]
foreach strip {west east} {
    set x [dict get $strips $strip trunk_x]
    set root($strip) [ppc_trunk_cell clk_trunk_${strip}_root $trunk_master $x $root_y]
    [$root($strip) findITerm A] connect $clock_net
}

# Chains up the strips, one for each row, with taps at the row's slice clock pin
set tap_nets {}
set leaf_nets {}
foreach strip {west east} {
    set trunk_x [dict get $strips $strip trunk_x]
    set tap_x [dict get $strips $strip tap_x]
    set root_net [ppc_trunk_net clk_trunk_${strip}]
    [$root($strip) findITerm Y] connect $root_net
    foreach row {0 1 2} {
        set tap_y [expr {max([lindex $row_y $row] - 2.0, $root_y)}]
        set input $root_net
        for {set stage 1} {$stage < $chain_depth} {incr stage} {
            set y [expr {$root_y + ($tap_y - $root_y) * $stage / $chain_depth}]
            set cell [ppc_trunk_cell clk_trunk_${strip}_row${row}_$stage $trunk_master $trunk_x $y]
            [$cell findITerm A] connect $input
            set input [ppc_trunk_net clk_trunk_${strip}_row${row}_$stage]
            [$cell findITerm Y] connect $input
        }
        set tap [ppc_trunk_cell clk_trunk_${strip}_row${row}_tap $trunk_master $tap_x $tap_y]
        [$tap findITerm A] connect $input
        set tap_net [ppc_trunk_net clk_trunk_${strip}_row${row}_tap]
        [$tap findITerm Y] connect $tap_net
        lappend tap_nets [$tap_net getName]

        # the slice of this row and strip, over a wire alone
        set lane [lindex [dict get $strips $strip slices] $row]
        set slice_pin [[$block findInst u_slice$lane] findITerm clk]
        $slice_pin disconnect
        $slice_pin connect $tap_net

        # leaf cluster root
        set leaf [ppc_trunk_cell clk_leaf_${strip}_row${row} $leaf_master $trunk_x \
            [expr {[lindex $::row_middle $row]}]]
        [$leaf findITerm A] connect $tap_net
        set leaf_net [ppc_trunk_net clk_leaf_${strip}_row${row}]
        [$leaf findITerm Y] connect $leaf_net
        foreach iterm $cluster($strip,$row) {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend leaf_nets [$leaf_net getName]
        set leaf_of_row($strip,$row) $leaf_net
        puts [format "clock trunk: %s row %d, tap at %.2f %.2f, %d loads" $strip $row $tap_x $tap_y \
            [llength $cluster($strip,$row)]]
    }
}

# Groups of leaves. The tree builder balances the trees behind clock gates
# neither against each other nor against the rest, and a gate with hundreds of
# registers gets a tree of its own that is far deeper than the others. So every
# gate's registers are cut into compact groups, each behind a copy of the gate,
# and the leaf cluster's plain registers into groups behind a buffer, so that
# every register sits one cell behind its cluster's tree. clock_balance.tcl
# then pads each group to its slice's leaves.
set group_size 32
set group_span 24.0
set group_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc ppc_sink_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# sinks in groups of at most group_size, each in one strip and within
# group_span um in y
proc ppc_sink_groups {iterms size span} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach iterm $iterms {
        lassign [ppc_sink_center $iterm] x y
        lappend keyed [list [expr {$x < $::middle_x * $dbu ? 0 : 1}] $y $iterm]
    }
    set groups {}
    set current {}
    set first_y 0
    set side -1
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lassign $entry entry_side y iterm
        if {[llength $current] > 0 && ([llength $current] >= $size || $entry_side != $side
                || ($y - $first_y) / $dbu > $span)} {
            lappend groups $current
            set current {}
        }
        if {[llength $current] == 0} {
            set first_y $y
            set side $entry_side
        }
        lappend current $iterm
    }
    if {[llength $current] > 0} { lappend groups $current }
    return $groups
}

proc ppc_group_center {iterms} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [ppc_sink_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]
}

proc ppc_nearest_leaf {x y} {
    set strip [expr {$x < $::middle_x ? "west" : "east"}]
    set best 0
    foreach row {1 2} {
        if {abs($y - [lindex $::row_middle $row]) < abs($y - [lindex $::row_middle $best])} { set best $row }
    }
    [ord::get_db_block] findNet clk_leaf_${strip}_row${best}_net
}

set ::ppc_group_nets {}
set gate_copies 0
set plain_groups 0
foreach strip {west east} {
    foreach row {0 1 2} {
        set leaf_net $leaf_of_row($strip,$row)
        set plain {}
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} {
                lappend plain $iterm
                continue
            }

            # a gate's registers, cut into groups, one copy of the gate each
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            set sinks {}
            foreach sink [$gated getITerms] {
                if {![$sink isOutputSignal]} { lappend sinks $sink }
            }
            if {[info exists grouped([$inst getName])]} continue
            set groups [ppc_sink_groups $sinks $group_size $group_span]
            lappend ::ppc_group_nets [$gated getName]
            set grouped([$inst getName]) 1

            # Each gate and copy sits among its registers, on the leaf cluster
            # of the strip and row where they are.
            lassign [ppc_group_center [lindex $groups 0]] x y
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [ppc_nearest_leaf $x $y]
            set copy 0
            foreach group [lrange $groups 1 end] {
                incr copy
                incr gate_copies
                lassign [ppc_group_center $group] x y
                set clone [ppc_trunk_cell [$inst getName]_copy$copy [$inst getMaster] $x $y]
                set grouped([$clone getName]) 1
                [$clone findITerm CLK] connect [ppc_nearest_leaf $x $y]
                # An enable from the other strip comes on a crossing driver's net,
                # which is kept from repair but takes the copy's pin.
                foreach pin {ENA SE} {
                    set net [[$inst findITerm $pin] getNet]
                    set kept [$net isDoNotTouch]
                    $net setDoNotTouch 0
                    [$clone findITerm $pin] connect $net
                    $net setDoNotTouch $kept
                }
                set clone_net [ppc_trunk_net [$gated getName]_copy$copy]
                [$clone findITerm GCLK] connect $clone_net
                foreach sink $group {
                    $sink disconnect
                    $sink connect $clone_net
                }
                lappend ::ppc_group_nets [$clone_net getName]
            }
        }

        # plain registers behind a buffer a group
        set index 0
        foreach group [ppc_sink_groups $plain $group_size $group_span] {
            lassign [ppc_group_center $group] x y
            set name clk_group_${strip}_row${row}_$index
            set cell [ppc_trunk_cell $name $group_master $x $y]
            [$cell findITerm A] connect $leaf_net
            set net [ppc_trunk_net $name]
            [$cell findITerm Y] connect $net
            foreach sink $group {
                $sink disconnect
                $sink connect $net
            }
            lappend ::ppc_group_nets [$net getName]
            incr index
            incr plain_groups
        }
    }
}
puts "clock trunk: [llength $::ppc_group_nets] groups, $gate_copies gate copies, $plain_groups buffered groups"

# Trunk nets keep double width and spacing on M6 and M7, and its cells stay as
# they are through the repairs.
create_ndr -name ppc_clock_trunk -width *2 -spacing *2
set trunk_nets [concat [list [$clock_net getName]] [list clk_trunk_west_net clk_trunk_east_net] $tap_nets]
foreach strip {west east} {
    foreach row {0 1 2} {
        for {set stage 1} {$stage < $chain_depth} {incr stage} { lappend trunk_nets clk_trunk_${strip}_row${row}_${stage}_net }
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr ppc_clock_trunk -net $name
}
set_net_routing -layers M6-M7 [concat [list [$clock_net getName]] $tap_nets]
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}

# nets for the tree builder: the leaf clusters, every gated clock behind them,
# and the register port's clock
set ::ppc_leaf_nets $leaf_nets
set ::ppc_cfg_net [[[$block findBTerm clk_cfg] getNet] getName]
set ::ppc_tree_nets [concat $leaf_nets $::ppc_group_nets [list $::ppc_cfg_net]]
foreach iterm [[$block findNet $::ppc_cfg_net] getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend ::ppc_tree_nets [$gated getName] }
}
