# Bump feed points for the sign-off's power sources, one per bump on the M9 straps:
# each supply's bumps stand two strap pitches apart in x and y, the two supplies
# offset by one pitch in y

set block [ord::get_db_block]
set die [$block getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set bump_pitch 51.84
set bump_margin 12.0

set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources "# \[power\] sources for ppc_top, from its M9 straps (layer, x, y in um)"
foreach net {VDD VSS} first_y [list [expr {$die_y0 + $bump_margin}] [expr {$die_y0 + $bump_margin + $bump_pitch / 2}]] {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend columns [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    set points {}
    foreach x [lmap {x skip} [lsort -real -unique $columns] { set x }] {
        for {set y $first_y} {$y < $die_y1 - $bump_margin} {set y [expr {$y + $bump_pitch}]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] bumps"
}
close $sources
