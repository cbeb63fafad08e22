# After the tree: the slice taps of all rows are brought to the latest one, then
# every group of registers (behind a clock gate or a group buffer) is padded to
# the mean arrival of its row's slice leaves at the slow corner, first by a
# shared delay ahead of the row's leaf cluster and then by buffers ahead of each
# group's cell.

set block [ord::get_db_block]
set pad_master BUFx2_ASAP7_75t_L
set shared_master BUFx4f_ASAP7_75t_L
set pad_step 16.0
set tolerance 6.0

# Insertion delay of the slice from its slow timing view, at an input slew (ps),
# as the mean of the shortest and the longest clock tree path
proc ppc_view_table {lib kind} {
    set text [read [set file [open $lib]]]
    close $file
    set start [string first $kind $text]
    regexp {values\("([^"]+)"\)} [string range $text $start end] - values
    regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $text - index
    list [split $index ,] [split $values ,]
}

proc ppc_interpolate {table x} {
    lassign $table index values
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == [llength $index] - 1} {
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

set view_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *ppc_slice_slow.lib] 0]
set ::insertion_short [ppc_view_table $view_lib min_clock_tree_path]
set ::insertion_long [ppc_view_table $view_lib max_clock_tree_path]

proc ppc_rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {$clock eq "clk"} { return [expr {($early + $late) / 2.0}] }
    }
    error "no rising clk arrival at [get_full_name $pin]"
}

proc ppc_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc ppc_clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# register clock pins below a group's net, through the tree's buffers, a few of them
proc ppc_group_sinks {net limit} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0 && [llength $found] < $limit} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
                    set output [[lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else continue }] 0] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found [get_pins [$inst getName]/CLK]
                    if {[llength $found] >= $limit} break
                }
            }
        }
        set nets $next
    }
    return $found
}

# row of a group: the leaf cluster root above it
proc ppc_group_row {inst} {
    while {$inst ne "NULL"} {
        if {[regexp {^clk_leaf_(west|east)_row(\d)$} [$inst getName] - strip row]} { return [list $strip $row] }
        set input [ppc_clock_input $inst]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        set inst [ppc_driver [$input getNet]]
    }
    return {}
}

# groups: every clock gate of the top and every group buffer
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match u_slice* $name]} continue
    if {![string match ICG* $master] && ![string match clk_group_* $name]} continue
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {[$output getNet] eq "NULL"} continue
    set row [ppc_group_row $inst]
    if {$row eq ""} continue
    set sinks [ppc_group_sinks [$output getNet] 4]
    if {[llength $sinks] == 0} continue
    lappend groups [list $inst $row $sinks]
}

# targets: each row's slice leaves
proc ppc_targets {} {
    set targets {}
    foreach strip {west east} offset {0 1} {
        foreach row {0 1 2} {
            set pin [get_pins u_slice[expr {2 * $row + $offset}]/clk]
            set slew [get_property $pin slew_max]
            set insertion [expr {([ppc_interpolate $::insertion_short $slew] + [ppc_interpolate $::insertion_long $slew]) / 2.0}]
            dict set targets $strip,$row [expr {[ppc_rise_arrival $pin] + $insertion}]
        }
    }
    return $targets
}

proc ppc_group_arrival {sinks} {
    set sum 0.0
    foreach pin $sinks { set sum [expr {$sum + [ppc_rise_arrival $pin]}] }
    expr {$sum / [llength $sinks]}
}

proc ppc_pad {load_iterm master count name} {
    set inst [$load_iterm getInst]
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set pin [get_pins [$inst getName]/[[$load_iterm getMTerm] getName]]
    for {set k 0} {$k < $count} {incr k} {
        set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] \
            -buffer_name ${name}_$k -net_name ${name}_${k}_net]
        set_dont_touch [get_full_name $buffer]
    }
}

# Taps first. The chains up the strips have equal depth but not equal wire, so
# row 0's slices took the clock about 27 ps before row 2's, and the west strip's
# about 7 ps before the east's (top-route-26). Each group was then balanced to
# its own row, which left the port registers of the lanes in row 0 40.7 ps ahead
# of the mean of all registers, against 36.7 ps. Every tap but the latest now
# takes buffers at its input, in its strip, while its slice's leaves are more
# than tap_least ahead of the latest slice's (a buffer adds about 16 ps; padded
# in rounds against a moving latest, all six rose by 65 ps in top-route-27).
# The tap drives the slice and the row's leaf cluster, so both move together,
# and every row then has one target.
set tap_master BUFx4f_ASAP7_75t_L
set tap_least 9.0
set ::ppc_tap_cells 0
if {$::env(PPC_TAP_BALANCE)} {
    set targets [ppc_targets]
    set latest [tcl::mathfunc::max {*}[dict values $targets]]
    foreach strip {west east} {
        foreach row {0 1 2} {
            set tap [$block findInst clk_trunk_${strip}_row${row}_tap]
            for {set k 0} {$k < 6} {incr k} {
                set need [expr {$latest - [dict get [ppc_targets] $strip,$row]}]
                if {$need < $tap_least} break
                unset_dont_touch [$tap getName]
                ppc_pad [$tap findITerm A] $tap_master 1 clk_trunk_${strip}_row${row}_delay_$k
                set_dont_touch [$tap getName]
                incr ::ppc_tap_cells
            }
        }
    }
}
dict for {key value} [ppc_targets] {
    puts [format "clock balance: slice leaves of %s at %.1f ps" $key $value]
}
puts "clock balance: $::ppc_tap_cells delay buffers ahead of the taps"

# Shared delay of each row, one buffer at a time, until the group that needs
# the least is within a pad of its target
set report [open $::env(REPORTS_DIR)/clock_groups.txt w]
foreach strip {west east} {
    foreach row {0 1 2} {
        set shared 0
        while {1} {
            set target [dict get [ppc_targets] $strip,$row]
            set least ""
            foreach group $groups {
                lassign $group inst group_row sinks
                if {$group_row ne [list $strip $row]} continue
                set need [expr {$target - [ppc_group_arrival $sinks]}]
                if {$least eq "" || $need < $least} { set least $need }
            }
            if {$least eq "" || $least < 2 * $pad_step || $shared >= 12} break
            ppc_pad [[$block findInst clk_leaf_${strip}_row$row] findITerm A] $shared_master 1 clk_shared_${strip}_row${row}_$shared
            incr shared
        }
        puts [format "clock balance: %s row %d target %.1f ps, %d shared buffers, least need then %.1f ps" \
            $strip $row $target $shared $least]
    }
}
set targets [ppc_targets]
foreach group $groups {
    lassign $group inst row sinks
    set need [expr {[dict get $targets [join $row ,]] - [ppc_group_arrival $sinks]}]
    puts $report [format "%s %s %.1f %s" [join $row ,] [$inst getName] $need [get_full_name [lindex $sinks 0]]]
}
close $report

set ::ppc_pad_groups 0
set ::ppc_pad_cells 0
# then each group, in rounds, since a pad's delay depends on its load
for {set round 0} {$round < 3} {incr round} {
    set targets [ppc_targets]
    set padded 0
    foreach group $groups {
        lassign $group inst row sinks
        set need [expr {[dict get $targets [join $row ,]] - [ppc_group_arrival $sinks]}]
        if {$need < $tolerance} continue
        set count [expr {max(1, int(round($need / $pad_step)))}]
        ppc_pad [ppc_clock_input $inst] $pad_master $count clk_pad_${round}_[incr padded]
        incr ::ppc_pad_cells $count
    }
    incr ::ppc_pad_groups $padded
    puts "clock balance: round $round padded $padded groups"
    if {$padded == 0} break
}

# what is left
set targets [ppc_targets]
foreach group $groups {
    lassign $group inst row sinks
    lappend offsets([join $row ,]) [expr {[ppc_group_arrival $sinks] - [dict get $targets [join $row ,]]}]
}
foreach key [lsort [array names offsets]] {
    set values [lsort -real $offsets($key)]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "clock balance: %s target %.1f ps, %d groups from %+.1f to %+.1f, mean %+.1f" $key \
        [dict get $targets $key] [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}
puts "clock balance: $::ppc_pad_cells pad buffers on $::ppc_pad_groups groups"
