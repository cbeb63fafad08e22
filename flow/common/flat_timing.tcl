# Timing of the whole block across the hierarchy, or of the top on the slice views for comparison
source flow/common/flat_load.tcl
set reports $::env(PPC_REPORTS)
file mkdir $reports
file delete -force $reports/summary.txt

# worst paths: setup at the slow corner, hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/hold_paths.rpt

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
foreach {check delay corner} {setup max slow hold min fast} {
    set table [open $reports/endpoints_$check.tsv w]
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
