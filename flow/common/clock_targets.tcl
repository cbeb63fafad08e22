# Clock arrivals at the port registers, the slices' leaves and the strips' slice-facing registers
set ::env(PPC_MODE) func
set ::env(PPC_SLICE_MODEL) netlist
source flow/common/flat_load.tcl
set reports $::env(PPC_REPORTS)
file mkdir $reports

# The placed stage has no tree. Its clock nets are propagated unbuffered, which only
# tries the script out.
set_propagated_clock [all_clocks]
file delete -force $reports/stage.txt

# Arrival of the rising clock edge at a pin, midway between early and late, ps
proc rise_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2.0}]
}

set table [open $reports/arrivals.tsv w]
proc write_arrivals {group pins} {
    foreach pin $pins {
        foreach corner {slow fast} {
            foreach clock [all_clocks] {
                set time [rise_arrival $pin $corner [get_name $clock]]
                if {$time ne ""} {
                    puts $::table [join [list arrival $group [get_name $clock] $corner [get_full_name $pin] $time] \t]
                }
            }
        }
    }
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

foreach clock [all_clocks] {
    puts $table [join [list period [get_name $clock] [get_property $clock period]] \t]
}

# Port registers: those on paths from and to the ports with budgets. Clocks, resets
# and scan are left out; scan ports are timed in shift mode at 10 ns.
set test_ports {clk clk_cfg rst_n rst_cfg_n scan_en scan_in* scan_out* scan_cfg_in scan_cfg_out}
set port_inputs [without [all_inputs] $test_ports]
set port_outputs [without [all_outputs] $test_ports]
set port_registers [concat \
    [register_clocks [get_fanout -from $port_inputs -endpoints_only]] \
    [register_clocks [get_fanin -to $port_outputs -startpoints_only]]]
write_arrivals port [lsort -unique $port_registers]

# Slices: the leaves, the arrival just inside the clock pin, and the strips' registers
# that launch into the slice or capture from it
foreach slice $slices {
    set leaves [lsearch -all -inline -glob [array names register_clock] $slice/*]
    write_arrivals leaves_$slice [lmap instance $leaves { set register_clock($instance) }]

    set entry [lsearch -all -inline -not [get_fanout -from [get_pins $slice/clk] -pin_levels 1] [get_pins $slice/clk]]
    write_arrivals clock_pin_$slice $entry

    set inputs [without [get_pins $slice/* -filter "direction == input"] {clk scan_en scan_in*}]
    set outputs [without [get_pins $slice/* -filter "direction == output"] {scan_out*}]
    set facing [concat \
        [register_clocks [get_fanin -to $inputs -startpoints_only] top] \
        [register_clocks [get_fanout -from $outputs -endpoints_only] top]]
    write_arrivals facing_$slice [lsort -unique $facing]
}

# Insertion delay that the slice's timing views carry, midway between min and max
foreach corner {slow fast} {
    set file $::env(PPC_VIEW_[string toupper $corner]_LIB)
    set handle [open $file]
    set text [read $handle]
    close $handle
    set values {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
        if {[regexp $pattern $text -> value]} { lappend values $value }
    }
    if {[llength $values] == 2} {
        puts $table [join [list view $corner insertion [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]] \t]
    }
}
close $table

# written last, so that a run that stops early leaves nothing to judge
set stage_file [open $reports/stage.txt w]
puts $stage_file "stage $stage"
close $stage_file
