# Static drop of slice and top, in three steps that check_ir.py combines: the
# slice's power, the top with each slice drawing that power through its M5 pins,
# and each slice fed where the top's M6 straps cross its M5 straps.

source $::env(PPC_ROOT)/flow/common/ir_load.tcl
set step $::env(PPC_IR_STEP)

proc write_csv {path header rows} {
    set file [open $path w]
    puts $file [join $header ,]
    foreach row $rows { puts $file [join $row ,] }
    close $file
}

# SRAM places, for the table
set rows {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend rows [list [$sram getName] [microns [$box xMin]] [microns [$box yMin]] [$sram getOrient]]
}
write_csv $out/${step}_srams.csv {instance x y orient} $rows

# slice power
if {$step eq "slice_power"} {
    report_power -format json > $out/slice_power.json
    if {[llength $srams]} {
        report_power -instances [get_cells [lmap sram $srams { $sram getName }]] -format json \
            > $out/slice_sram_power.json
    }
}

# top
if {$step eq "top"} {
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ppc_slice"} { lappend slices $inst }
    }
    source $out/slice_power.tcl
    foreach slice $slices {
        set_pdnsim_inst_power -inst [$slice getName] -power [expr {$ir_slice_mw * 1e-3}]
    }

    # Feed points of each slice are the top's M5 to M6 vias over it, in the slice's
    # own coordinates.
    set rows {}
    foreach slice $slices {
        set box [$slice getBBox]
        lappend rows [list [$slice getName] [microns [$box xMin]] [microns [$box yMin]] [$slice getOrient]]
        if {[$slice getOrient] ne "R0"} {
            error "[$slice getName] is placed [$slice getOrient]; feed points are taken for R0 only"
        }
        foreach net {VDD VSS} {
            set points {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                    lappend points [list [microns [expr {$x - [$box xMin]}]] [microns [expr {$y - [$box yMin]}]]]
                }
            }
            set file [open $out/feed_[$slice getName]_$net.csv w]
            foreach point [lsort -unique $points] { puts $file [format "%.4f, %.4f" {*}$point] }
            close $file
        }
    }
    write_csv $out/top_slices.csv {instance x y orient} $rows

    # Bumps are the sources, given in a file per net.
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $out/bumps_$net.csv \
            -voltage_file $out/top_$net.csv -error_file $out/top_${net}_errors.txt
    }
}

# each slice, fed at its own crossings
if {$step eq "slice"} {
    set feeds {}
    set file [open $out/top_slices.csv]
    foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        foreach net {VDD VSS} { lappend feeds [lindex [split $line ,] 0] $net }
    }
    close $file

    set rows {}
    foreach {name net} $feeds {
        set path $out/feed_${name}_$net.csv

        # Every feed point must land on one of the slice's own M5 straps of the net.
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} { lappend straps $wire }
            }
        }
        set total 0
        set landed 0
        set file [open $path]
        set sources [open $out/feed_${name}_${net}_sources.csv w]
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq ""} continue
            lassign [split $line ,] x y
            incr total
            set x_dbu [expr {round($x * $scale)}]
            set y_dbu [expr {round($y * $scale)}]
            foreach strap $straps {
                if {$x_dbu >= [$strap xMin] && $x_dbu <= [$strap xMax] && $y_dbu >= [$strap yMin] && $y_dbu <= [$strap yMax]} {
                    incr landed
                    break
                }
            }
            puts $sources [format "%.4f, %.4f, %s, %s" $x $y $ir_feed_size \
                [expr {$net eq "VDD" ? $ir_volts : 0.0}]]
        }
        close $file
        close $sources
        lappend rows [list $name $net $total $landed]

        analyze_power_grid -net $net -vsrc $out/feed_${name}_${net}_sources.csv \
            -voltage_file $out/slice_${name}_$net.csv -error_file $out/slice_${name}_${net}_errors.txt
    }
    write_csv $out/slice_feeds.csv {instance net points landed} $rows
}
