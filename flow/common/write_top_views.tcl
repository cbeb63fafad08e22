# Abstract, timing view and clock insertion of the routed top at one corner (PPC_CORNER),
# on the sign-off's parasitics of that corner (PPC_SPEF)
set corner $::env(PPC_CORNER)
set views $::env(PPC_VIEWS_DIR)
set reports $::env(PPC_REPORTS)
file mkdir $views $reports

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $::env(PPC_ODB)
read_spef $::env(PPC_SPEF)

# The top's SDC drives every input, the clocks too, from a BUFx4, and a view folds
# that driver into each of its arcs. Its set_driving_cell lines are skipped while it
# is read, because the chip's own drivers come in with the chip's timing.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::env(PPC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(PPC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# insertion delay at the clock pins
with_output_to_variable latencies { report_clock_latency -digits 1 }
set report [open $reports/clock_insertion_$corner.rpt w]
puts $report "Clock insertion of the routed top, $corner corner, ps"
puts $report "\nMean arrival at the top's own registers, which the port budgets count from"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "%-8s %8.1f" $name [mean_clock_arrival $name $corner]]
}
puts $report "\nEarliest and latest arrival at the top's registers"
puts $report $latencies
puts $report "Arrival at each slice's clock pin, early and late, ahead of the slice's own tree"
foreach cell [get_cells -filter "ref_name == ppc_slice" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    puts $report [format "%-10s %8.1f %8.1f" [get_full_name $cell] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $report

# The view carries the block's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/ppc_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ppc_top.lef
}
