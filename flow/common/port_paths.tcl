# Worst port paths at one corner, of a routed level on given parasitics (PPC_ODB,
# PPC_SPEF) or of its timing view alone in a wrapper (PPC_WRAPPER), under the
# constraints PPC_SDC
set corner $::env(PPC_CORNER)
define_corners $corner
foreach lib $::env(PPC_LIBS) { read_liberty -corner $corner $lib }

if {[info exists ::env(PPC_ODB)]} {
    read_db $::env(PPC_ODB)
    read_spef $::env(PPC_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PPC_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_verilog $::env(PPC_WRAPPER)
    link_design $::env(PPC_TOP)
    read_sdc $::env(PPC_SDC)
}

set out [open $::env(PPC_OUT) w]

# The register nearest the mean clock arrival, which the port budgets count from,
# when the level's own constraints are read (PPC_REFERENCE); otherwise the worst
# port paths. Ports bounded by set_max_delay are left out (PPC_SKIP), because a
# view drops that bound.
if {[info exists ::env(PPC_REFERENCE)]} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} { error "no reference register for $name" }
        set pin [lindex $reference 3]
        puts $out [join [list reference $name [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
} else {
    set skip [get_ports -quiet $::env(PPC_SKIP)]
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {$port ni $skip} { lappend inputs $port }
    }
    foreach {side ends} [list input [list -from $inputs] output [list -to [all_outputs]]] {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$worst ne ""} { puts $out [join [list path $side $check {*}$worst] \t] }
        }
    }
}
close $out
