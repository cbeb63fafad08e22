# ppc_top after global placement: the scan segments of the strips

source $::env(PPC_ROOT)/flow/common/scan_stitch.tcl

set block [ord::get_db_block]
set clk_cfg_net [[$block findBTerm clk_cfg] getNet]

# Flops clocked from clk_cfg, directly or through a clock gate, form the clk_cfg
# chain; every other flop joins a clk segment.
proc ppc_on_clk_cfg {inst clk_cfg_net} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $clk_cfg_net} { return 1 }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            return [expr {[[$gate findITerm CLK] getNet] eq $clk_cfg_net}]
        }
    }
    return 0
}

set clk_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set entry [list {*}[ppc_center $inst] $inst]
    if {[ppc_on_clk_cfg $inst $clk_cfg_net]} {
        lappend cfg_flops $entry
    } else {
        lappend clk_flops $entry
    }
}

# Thread a list of flops from a net: each SI takes the net before it, and the
# last QN net is returned.
proc ppc_thread {block chain previous} {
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
    return $previous
}

# Up the strip and back down, ending on a flop that is not a synchronizer's
# first stage
proc ppc_serpentine {entries} {
    set entries [lsort -integer -index 0 $entries]
    set half [expr {[llength $entries] / 2}]
    set up [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    set chain [lmap entry [concat $up $down] { lindex $entry 2 }]
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![string match *stage1_q* [[lindex $chain $k] getName]]} break
    }
    if {$k < 0} { error "a scan segment holds synchronizer stages only" }
    set last [lindex $chain $k]
    return [concat [lreplace $chain $k $k] [list $last]]
}

# Down the strip from its north end: the segments that follow slice 5, in the
# north row, start beside it. Begun at the south end, the path from slice 5's
# scan output to the first flop crossed the die and missed setup by 31 ps in the
# functional mode, which times it at the full period (top-route-26).
proc ppc_descending {entries} {
    set chain [lmap entry [lsort -real -decreasing -index 1 $entries] { lindex $entry 2 }]
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {![string match *stage1_q* [[lindex $chain $k] getName]]} break
    }
    if {$k < 0} { error "a scan segment holds synchronizer stages only" }
    set last [lindex $chain $k]
    return [concat [lreplace $chain $k $k] [list $last]]
}

# Placement has buffered each slice scan output toward its old port, which the
# segment then moves, so the segment's first flop hangs on the end of that chain:
# slice 5's output to segment 12 ran to the west strip and back across the die,
# -0.064 ns at placement (top-route-41). PPC_SCAN_UNBUFFER takes the chains out.
# It met placed setup on top-route-59, whose routing then broke the slew limit.
proc ppc_unbuffer_slice_output {block slice_pin port} {
    set bterm [$block findBTerm $port]
    set net [$slice_pin getNet]
    set chain {}
    while {$net ne [$bterm getNet]} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
        if {$buffer eq "NULL" || [llength [$net getBTerms]] || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "[$net getName] between [[$slice_pin getInst] getName] and $port is not a buffer chain"
        }
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
    }
    $bterm disconnect
    $bterm connect [$slice_pin getNet]
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    return [llength $chain]
}

# clk chains: segment j lies in the j-th sixteenth of the flops from west to
# east and follows the last slice of its chain, slice 2 (j < 8) or slice 5, in
# front of scan_out[j]. The slices' scan inputs keep the pins' nets of the RTL,
# so that the sign-off compares every slice input unchanged.
set count 16
set clk_flops [lsort -integer -index 0 $clk_flops]
set total [llength $clk_flops]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain  top flops  slice chains  first  last"
for {set j 0} {$j < $count} {incr j} {
    set flops [lrange $clk_flops [expr {$j * $total / $count}] [expr {($j + 1) * $total / $count - 1}]]
    set segment [expr {$j < $count / 2 ? [ppc_serpentine $flops] : [ppc_descending $flops]}]
    if {$::env(PPC_SCAN_UNBUFFER)} {
        set slice [$block findInst [expr {$j < $count / 2 ? "u_slice2" : "u_slice5"}]]
        set removed [ppc_unbuffer_slice_output $block [$slice findITerm "scan_out\[[expr {$j % 8}]\]"] "scan_out\[$j\]"]
        puts "Scan: $removed placement buffers taken off [$slice getName]'s output to segment $j"
    }
    set slice_net [[$block findBTerm "scan_out\[$j\]"] getNet]
    if {$slice_net eq "NULL"} { error "scan_out\[$j\] has no net from its slice" }
    set last [ppc_thread $block $segment $slice_net]
    ppc_connect_output $block "scan_out\[$j\]" $last

    # The slice's net keeps the port's name once the port has moved, and the
    # parasitics of that name would then go to the port's new net.
    $slice_net rename "scan_out_${j}_to_segment"
    puts $report [format "%5d  %9d  %12d  %s  %s" $j [llength $segment] 3 [[lindex $segment 0] getName] [[lindex $segment end] getName]]
}

# clk_cfg chain
set chain [ppc_serpentine $cfg_flops]
set last [ppc_thread $block $chain [ppc_port_net $block scan_cfg_in]]
ppc_connect_output $block scan_cfg_out $last
puts $report [format "%5s  %9d  %12d  %s  %s" cfg [llength $chain] 0 [[lindex $chain 0] getName] [[lindex $chain end] getName]]
close $report

# scan outputs buffered at the pins
for {set j 0} {$j < $count} {incr j} {
    ppc_buffer_output $block "scan_out\[$j\]" BUFx2_ASAP7_75t_L
}
ppc_buffer_output $block scan_cfg_out BUFx2_ASAP7_75t_L
global_connect
puts "Scan: $total clk flops in $count segments, [llength $cfg_flops] clk_cfg flops in one chain"
source $::env(PPC_TOP_DIR)/crossing_drivers.tcl
