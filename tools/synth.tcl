# Synthesis of one level at the ASAP7 slow corner
#   gatesyn tools/synth.tcl top T out DIR sdc FILE lib FILES rtl FILES [parameter N=V] [blackbox M] [effort E]

# arguments, as key and value pairs
set settings [dict create parameter {} blackbox {} lib {} rtl {} threads 4 dont_use {} effort medium]
foreach {key value} $argv {
    if {$key in {parameter blackbox lib rtl dont_use}} {
        dict lappend settings $key {*}$value
    } else {
        dict set settings $key $value
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} { error "synth.tcl: no $key given" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# libraries: LVT first, so flops and clock buffers are LVT, then SLVT, the SRAM last
read_liberty -dont_use [dict get $settings dont_use] {*}[dict get $settings lib]
if {[dict exists $settings lef]} {
    read_lef {*}[dict get $settings lef]
}

# sources
set options [list -top $top]
foreach parameter [dict get $settings parameter] { lappend options -parameter $parameter }
foreach box [dict get $settings blackbox] { lappend options -blackbox $box }
read_rtl {*}$options {*}[dict get $settings rtl]

# Registers stay as the RTL names them. The sign-off RTL check pairs registers by
# name and cannot follow constant or merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# constraints, which source the port-budget helper of the sign-off
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# An instantiated clock gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort [dict get $settings effort]

# results
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat $out/$top.v
