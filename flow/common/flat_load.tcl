# The top with its six slices linked flat, or the top on the slice views, with the wires of flat_parts.tcl
set parts $::env(PPC_FLAT_PARTS)
set stage $::env(PPC_FLAT_STAGE)
set mode $::env(PPC_MODE)
set model $::env(PPC_SLICE_MODEL)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}
if {$model ni {netlist views}} { error "PPC_SLICE_MODEL must be netlist or views, not $model" }

# parts of both levels, from the same stage
foreach level {ppc_top ppc_slice} {
    if {![file exists $parts/$level.files.tcl]} { error "$parts/$level.files.tcl is missing: write the parts first" }
    source $parts/$level.files.tcl
    if {$part_stage($level) ne $stage} { error "the parts of $level are from stage $part_stage($level), not $stage" }
    foreach file [list $part_netlist($level) $part_spef($level,slow) $part_spef($level,fast)] {
        if {![file exists $file]} { error "$file is missing" }
    }
}

# Liberty only, so the design can be timed but not placed. The SRAM's typical view
# is in both corners' lists, and the SDC derates it.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
    if {$model eq "views"} { read_liberty -corner $corner $::env(PPC_VIEW_[string toupper $corner]_LIB) }
}
read_verilog $part_netlist(ppc_top)
if {$model eq "netlist"} { read_verilog $part_netlist(ppc_slice) }
link_design ppc_top

proc read_wires {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::part_spef(ppc_top,$corner)
        if {$::model eq "netlist"} {
            foreach slice $::slices { read_spef -corner $corner -path $slice $::part_spef(ppc_slice,$corner) }
        }
    }
}

# After the tree the port budgets count from the propagated mean arrival, as in the
# layout flow. That mean is taken while the SDC is read, so the wires go in first,
# and again after it, because a later set_load is not timed until they are read again.
#
# The layout flow and the sign-off see the slices as macros, which the mean leaves
# out. Read flat, their leaves would pull the mean about 8 ps later, so the clock is
# stopped at the first cells inside each slice while the SDC is read.
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_wires
    set slice_entries {}
    if {$model eq "netlist"} {
        foreach slice $slices {
            foreach pin [get_fanout -from [get_pins $slice/clk] -pin_levels 1] {
                if {![get_property $pin is_hierarchical]} { lappend slice_entries $pin }
            }
        }
        if {![llength $slice_entries]} { error "no cell takes the clock inside the slices" }
        set_disable_timing $slice_entries
    }
    read_sdc constraints/ppc_top_$mode.sdc
    if {[llength $slice_entries]} { unset_disable_timing $slice_entries }
    read_wires
    set_propagated_clock [all_clocks]
} else {
    read_sdc constraints/ppc_top_$mode.sdc
    read_wires
}
