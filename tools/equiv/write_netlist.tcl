# Gate netlist of a saved layout stage, for the equivalence check

read_db $::env(PPC_ODB)

# Taps, fill and decaps have no function and no Liberty model, so they stay out.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in $physical_types || [string match *DECAP* $name]} {
        dict set physical $name 1
    }
}
puts "Left out of the netlist: [dict keys $physical]"

write_verilog -remove_cells [dict keys $physical] $::env(PPC_VERILOG)
