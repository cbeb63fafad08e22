# Scan swap: every DFFHQN becomes the SDFH of the same drive and threshold, under its
# own name, with SE on the scan enable port. SI stays open until the chains are stitched.

proc ppc_scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
            if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend left "[$inst getName] ($master)" }
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} { error "no scan twin for $master" }

        # A new instance takes the old one's nets and then its name.
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        odb::dbInst_destroy $inst
        $scan rename $name
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan swap: $swapped flops swapped, [llength $left] other sequential cells left"
    foreach cell $left { puts "Warning: not swapped: $cell" }
    return $swapped
}
