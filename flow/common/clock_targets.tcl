# Clock arrivals at the top's registers, its port registers, the slices' leaves and the strips' slice-facing registers
set ::env(PPC_SLICE_MODEL) netlist
source flow/common/flat_load.tcl
set reports $::env(PPC_REPORTS)
file mkdir $reports
file delete -force {*}[glob -nocomplain $reports/*.tsv $reports/*.txt]

# The placed stage has no tree. Its clock nets are propagated unbuffered, which only
# tries the script out.
set_propagated_clock [all_clocks]

# Arrival of each clock's rising edge at a pin, midway between early and late, ps
proc rise_arrivals {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set found {}
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

set table [open $reports/arrivals.tsv w]
proc write_arrivals {group pins} {
    foreach pin $pins {
        foreach corner {slow fast} {
            dict for {clock time} [rise_arrivals $pin $corner] {
                puts $::table [join [list arrival $group $clock $corner [get_full_name $pin] $time] \t]
            }
        }
    }
}

foreach clock [all_clocks] {
    puts $table [join [list period [get_name $clock] [get_property $clock period]] \t]
}

# clock pin of every edge-triggered register, by instance
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set register_clock([file dirname $name]) $pin
}
proc register_clocks {pins {inside ""}} {
    set found {}
    foreach pin $pins {
        set instance [file dirname [get_full_name $pin]]
        if {![info exists ::register_clock($instance)]} continue
        if {$inside eq "top" && [string match u_slice* $instance]} continue
        dict set found $instance $::register_clock($instance)
    }
    return [dict values $found]
}
proc without {pins patterns} {
    lmap pin $pins {
        set name [file tail [get_full_name $pin]]
        if {[lsearch -glob $patterns $name] >= 0} continue
        set pin
    }
}

# Top registers: every flop of ppc_top outside the slices. Clock gates are left out
# because they are no leaves of the tree and sit ahead of their own registers, and
# the mean that the port budgets count from leaves them out as well.
set top_registers {}
foreach instance [lsort [array names register_clock]] {
    if {[string match u_slice* $instance]} continue
    if {[get_property [get_cells $instance] is_clock_gate]} continue
    lappend top_registers $register_clock($instance)
}
write_arrivals top $top_registers

# Port registers: flops whose D pin or output meets an interface pin through
# buffers, inverters and at most one other gate, the select
proc cell_pins {cell direction} {
    get_pins -quiet -of_objects $cell -filter "direction == $direction"
}
proc net_pins {pin direction} {
    if {[get_property $pin is_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] != 1} { return {} }
    lmap other [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {[get_property $other is_hierarchical]} continue
        set other
    }
}
proc selects_through {cell selects} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return $selects }
    if {$selects == 0} { return 1 }
    return ""
}
proc registers_after {pin selects} {
    if {[info exists ::seen(after,[get_full_name $pin])]} { return {} }
    set ::seen(after,[get_full_name $pin]) 1
    set found {}
    foreach load [net_pins $pin input] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_clock_gate]} continue
        if {[get_property $cell is_sequential]} {
            set instance [get_full_name $cell]
            if {[get_name $load] eq "D" && [info exists ::register_clock($instance)]} { lappend found $::register_clock($instance) }
            continue
        }
        set next [selects_through $cell $selects]
        if {$next eq ""} continue
        foreach output [cell_pins $cell output] { lappend found {*}[registers_after $output $next] }
    }
    return $found
}
proc registers_before {pin selects} {
    if {[info exists ::seen(before,[get_full_name $pin])]} { return {} }
    set ::seen(before,[get_full_name $pin]) 1
    set found {}
    foreach driver [net_pins $pin output] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} continue
        if {[get_property $cell is_sequential]} {
            set instance [get_full_name $cell]
            if {[info exists ::register_clock($instance)]} { lappend found $::register_clock($instance) }
            continue
        }
        set next [selects_through $cell $selects]
        if {$next eq ""} continue
        foreach input [cell_pins $cell input] { lappend found {*}[registers_before $input $next] }
    }
    return $found
}

# Each interface pin and its registers, and beside them every top register on any
# path from or to the pins
foreach {interface patterns} {trk {trk_*} axi {axi_*} cfg {cfg_*}} {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    foreach port [concat $inputs $outputs] {
        puts $table [join [list pin $interface [get_property $port direction] [get_full_name $port]] \t]
    }
    foreach port $inputs {
        array unset ::seen
        foreach register [lsort -unique [registers_after $port 0]] {
            puts $table [join [list port $interface in [get_full_name $port] [get_full_name $register]] \t]
        }
    }
    foreach port $outputs {
        array unset ::seen
        foreach register [lsort -unique [registers_before $port 0]] {
            puts $table [join [list port $interface out [get_full_name $port] [get_full_name $register]] \t]
        }
    }
    set reached [lsort -unique [concat \
        [register_clocks [get_fanout -from $inputs -endpoints_only] top] \
        [register_clocks [get_fanin -to $outputs -startpoints_only] top]]]
    foreach register $reached {
        puts $table [join [list reach $interface [get_full_name $register]] \t]
    }
}

# Slices: the leaves, the arrival just inside the clock pin, and the strips' registers
# that launch into the slice or capture from it
foreach slice $slices {
    set leaves [lsearch -all -inline -glob [array names register_clock] $slice/*]
    write_arrivals leaves_$slice [lmap instance $leaves { set register_clock($instance) }]

    set entry {}
    foreach pin [get_fanout -from [get_pins $slice/clk] -pin_levels 1] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend entry $pin }
    }
    write_arrivals clock_pin_$slice $entry
    foreach pin $entry {
        foreach corner {slow fast} {
            with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
            if {[regexp {\^ ([0-9.]+):([0-9.]+)} $text -> least most]} {
                puts $table [join [list slew $slice $corner [get_full_name $pin] [expr {($least + $most) / 2.0}]] \t]
            }
        }
    }

    set inputs [without [get_pins $slice/* -filter "direction == input"] {clk scan_en scan_in*}]
    set outputs [without [get_pins $slice/* -filter "direction == output"] {scan_out*}]
    set facing [concat \
        [register_clocks [get_fanin -to $inputs -startpoints_only] top] \
        [register_clocks [get_fanout -from $outputs -endpoints_only] top]]
    write_arrivals facing_$slice [lsort -unique $facing]
}

# timing views, whose insertion delay the judge reads at the measured slew
foreach corner {slow fast} {
    puts $table [join [list view $corner [file normalize $::env(PPC_VIEW_[string toupper $corner]_LIB)]] \t]
}
close $table

# written last, so that a run that stops early leaves nothing to judge
set stage_file [open $reports/stage.txt w]
puts $stage_file "stage $stage mode $mode"
close $stage_file
