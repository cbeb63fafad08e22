# Timing of a saved stage, worst paths and a summary; library time unit is ps
source flow/common/load_stage.tcl
set reports $::env(PPC_REPORTS)
file mkdir $reports

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/hold_paths.rpt

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s  setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
        [expr {[worst_slack -max -corner $corner] / 1000.0}] \
        [expr {[total_negative_slack -max -corner $corner] / 1000.0}] \
        [expr {[worst_slack -min -corner $corner] / 1000.0}] \
        [expr {[total_negative_slack -min -corner $corner] / 1000.0}]]
}

# Nets with two or more pins and no wire, once routed
if {$routed} {
    set open_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr open_nets
            if {$open_nets <= 20} { puts "unrouted net [$net getName]" }
        }
    }
    puts $summary "unrouted nets $open_nets"
}
close $summary
