# Netlist and parasitics of one level for the flat timing, and a list of them
set platform /opt/orfs/flow/platforms/asap7
set level $::env(PPC_LEVEL)
set stage $::env(PPC_FLAT_STAGE)
set results $::env(PPC_RESULTS)
set parts $::env(PPC_FLAT_PARTS)
file mkdir $parts

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}

# The placed stage gets estimated wires, the final one extracted wires. ASAP7 has
# one set of extraction rules, so both corners read the same SPEF after routing.
switch $stage {
    place {
        read_db $results/3_place.odb
        source $platform/setRC.tcl
        estimate_parasitics -placement -spef_file $parts/$level.spef
        set spef(slow) $parts/${level}_slow.spef
        set spef(fast) $parts/${level}_fast.spef
        set netlist $parts/$level.v
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
    }
    final {
        set netlist $results/6_final.v
        set extracted $results/6_final.spef
        if {![file exists $netlist] || ![file exists $extracted]} {
            read_db $results/6_final.odb
            if {![file exists $netlist]} {
                set netlist $parts/$level.v
                write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
            }
            if {![file exists $extracted]} {
                set extracted $parts/$level.spef
                extract_parasitics -ext_model_file $platform/rcx_patterns.rules
                write_spef $extracted
            }
        }
        set spef(slow) $extracted
        set spef(fast) $extracted
    }
    default { error "PPC_FLAT_STAGE must be place or final, not $stage" }
}

foreach file [list $netlist $spef(slow) $spef(fast)] {
    if {![file exists $file]} { error "$file was not written" }
}

set list [open $parts/$level.files.tcl w]
puts $list [list set part_stage($level) $stage]
puts $list [list set part_netlist($level) $netlist]
foreach corner {slow fast} {
    puts $list [list set part_spef($level,$corner) $spef($corner)]
}
close $list
