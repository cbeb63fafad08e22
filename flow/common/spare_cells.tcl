# Spare cells for later metal changes, placed round a point and legalized with the
# rest. Inputs are tied low. Gates are dont_touch; flops are not, because the clock
# tree builder refuses dont_touch sinks, and they join the scan chains.

proc ppc_add_spares {name center mix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $center center_x center_y
    set clock [[$block findBTerm clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tie]
    set low [odb::dbNet_create $block spare_${name}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    set cells [list $tie]

    dict for {kind count} $mix {
        set master [$db findMaster ${kind}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "no cell $kind" }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
                switch [$mterm getName] {
                    CLK { $iterm connect $clock }
                    SE { $iterm connect $enable }
                    SI {}
                    default { $iterm connect $low }
                }
            }
            if {![string match SDF* $kind]} { $inst setDoNotTouch 1 }
            lappend cells $inst
        }
    }

    # rough places on a small grid round the centre; detailed placement legalizes them
    set columns 8
    set index 0
    foreach inst $cells {
        set x [expr {$center_x - 3.5 + ($index % $columns) * 1.0}]
        set y [expr {$center_y - 1.0 + ($index / $columns) * 0.54}]
        $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts "Spare cells $name: [llength $cells] at $center_x $center_y"
    return $cells
}

# Middle of the placed instances whose names match, or the fallback where none does
proc ppc_centroid {patterns fallback} {
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                incr count
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {!$count} { return $fallback }
    list [expr {$sum_x / double($count) / $scale}] [expr {$sum_y / double($count) / $scale}]
}
