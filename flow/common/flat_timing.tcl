# Timing of the whole block across the hierarchy, or of the top on the slice views for comparison
source flow/common/flat_load.tcl
set reports $::env(PPC_REPORTS)
file mkdir $reports
file delete -force {*}[glob -nocomplain $reports/*.tsv $reports/*.rpt $reports/*.txt]

# worst paths, setup and hold at both corners
foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
        report_checks -path_delay $delay -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {fanout cap slew} -digits 1 > $reports/${check}_paths_$corner.rpt
    }
}

# Drivers without wires. Spare cells and unused outputs drive nothing and ties hold a
# constant, so only the others count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $annotation \n] {
    set name [lindex $line 0]
    if {[llength $line] != 1 || [string match Found* $line]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_pins -of_objects $net]] > 1} { lappend loaded $name }
}
set unannotated [open $reports/unannotated.txt w]
puts $unannotated [join $loaded \n]
close $unannotated

# every endpoint's worst path, for the comparison of the two ways of reading the slices
foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
        set table [open $reports/endpoints_${check}_$corner.tsv w]
        foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            puts $table [join [list \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] \
                [expr {$clock eq "" ? "-" : [get_name $clock]}] \
                [format %.1f [get_property $end slack]]] \t]
        }
        close $table
    }
}

# Slice inputs against the hold budget of the slice's own constraints: the mean
# clock arrival at the slice's registers, read flat, and the earliest change at
# each input, read where the slice is its view. Read flat, an input is a
# hierarchical pin, which the timer gives its driver's arrival: the top's wire up
# to the slice's edge was left out (52.7 ps and a slew of 175 ps at
# u_slice3/ctl_wr_valid in top-route-40). With the view, the top's wire ends at
# the slice's pin, which is where the slice's constraints place the change.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}
proc earliest_change {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\)([^\n]*)} $text -> line]} { return "" }
    set times [lmap {- early} [regexp -all -inline {[rf] (-?[0-9.]+):} $line] { set early }]
    if {![llength $times]} { return "" }
    return [tcl::mathfunc::min {*}$times]
}
set table [open $reports/boundary.tsv w]
puts $table [join [list period clk [get_property [get_clocks clk] period]] \t]
if {$model eq "netlist"} {
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^(u_slice\d)/} $name -> slice]} { lappend leaves($slice) $pin }
    }
    foreach slice $slices {
        if {![info exists leaves($slice)]} { error "$slice has no register on clk" }
        foreach corner {slow fast} {
            set sum 0.0
            set count 0
            foreach pin $leaves($slice) {
                set time [clock_arrival $pin $corner]
                if {$time eq ""} continue
                set sum [expr {$sum + $time}]
                incr count
            }
            if {!$count} { error "no clock arrival at the registers of $slice at the $corner corner" }
            puts $table [join [list leaves $slice $corner $count [expr {$sum / $count}]] \t]
        }
    }
} else {
    foreach slice $slices {
        set inputs [get_pins $slice/* -filter "direction == input"]
        if {![llength $inputs]} { error "$slice has no input pin in its view" }
        foreach pin $inputs {
            if {[file tail [get_full_name $pin]] in {clk scan_en}} continue
            foreach corner {slow fast} {
                set time [earliest_change $pin $corner]
                puts $table [join [list input $slice $corner [get_full_name $pin] [expr {$time eq "" ? "-" : $time}]] \t]
            }
        }
    }
}
close $table

# summary in ps, written last so that a run that stops early leaves nothing to judge
set summary [open $reports/summary.txt w]
puts $summary "stage $stage mode $mode slices $model"
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %9.1f TNS %11.1f hold WNS %9.1f TNS %11.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary "unannotated loaded drivers [llength $loaded]"
close $summary
