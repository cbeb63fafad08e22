# Setup repair at placement. The strips' wires across the slices can only be
# buffered in the strips, and repair_design leaves some of them slow, so they
# are repaired here and placed timing shows only what the RTL must change.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement

# Slice 5's scan outputs (PPC_SCAN_REDRIVE). The buffers that placement left on
# them ran toward the outputs' old ports, some through the west strip, so the
# first flop of each segment, beside slice 5, was reached across the die
# (-0.064 ns on top-route-41). After the repair, each chain gives way to one
# buffer at the east strip's edge level with the pin, and only those buffers
# are legalized, so that the rest of the placement stays as it was. A second
# repair here resized over 1,300 cells for the one path left (-0.006 ns).
if {$::env(PPC_SCAN_REDRIVE)} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set slice [$block findInst u_slice5]
    set slice_width [ord::dbu_to_microns [[$slice getMaster] getWidth]]
    set slice_height [ord::dbu_to_microns [[$slice getMaster] getHeight]]
    source $::env(PPC_TOP_DIR)/geometry.tcl
    set edge_x [expr {round(([lindex $column_x 1] + $slice_width + $slice_halo + 0.5) * $dbu)}]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

    for {set k 0} {$k < 8} {incr k} {
        set pin [$slice findITerm "scan_out\[$k\]"]
        set net [$pin getNet]
        set chain {}
        while {1} {
            $net setDoNotTouch false
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
                error "[$net getName] after u_slice5/scan_out\[$k\] does not lead to one scan input"
            }
            set load [lindex $loads 0]
            if {![string match BUF* [[[$load getInst] getMaster] getName]]} break
            lappend chain [$load getInst]
            [$load getInst] setDoNotTouch false
            set net [[[$load getInst] findITerm Y] getNet]
        }
        if {[[$load getMTerm] getName] ne "SI"} {
            error "u_slice5/scan_out\[$k\] reaches [[$load getInst] getName], not a scan input"
        }

        $load disconnect
        foreach inst $chain {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
        }
        set buffer [odb::dbInst_create $block $master "scan_redrive_$k"]
        $buffer setLocation $edge_x [expr {[[$pin getBBox] yMin] - 2 * $dbu}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$pin getNet]
        set output [odb::dbNet_create $block "scan_redrive_${k}_out"]
        [$buffer findITerm Y] connect $output
        $load connect $output
        puts "Scan: u_slice5/scan_out\[$k\] drives scan_redrive_$k in place of [llength $chain] buffers"
    }
    global_connect

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_redrive_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
