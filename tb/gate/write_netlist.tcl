# Netlist of a saved layout (database or DEF) for gate-level simulation,
# without the cells that have no function (taps, fill, decaps)

if {[info exists ::env(GATE_DEF)]} {
    foreach lef $::env(GATE_LEFS) { read_lef $lef }
    read_def $::env(GATE_DEF)
} else {
    read_db $::env(GATE_ODB)
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [string match *DECAP* $name]} {
            lappend physical $name
        }
    }
}

write_verilog -remove_cells $physical $::env(GATE_VERILOG)
