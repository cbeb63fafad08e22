#!/usr/bin/env tclsh
# Prints the die and core areas for a slice abstract: die_area.tcl SLICE.lef

set lef [open [lindex $argv 0]]
set slice_width ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> slice_width slice_height]} break
}
close $lef
if {$slice_width eq ""} { error "no SIZE in [lindex $argv 0]" }

source [file join [file dirname [info script]] geometry.tcl]
if {$aspect_ratio < 0.8 || $aspect_ratio > 1.25} {
    error "die aspect ratio [format %.3f $aspect_ratio] is outside 0.8 to 1.25"
}
puts [join [lmap value [concat $die_area $core_area] { format %.3f $value }]]
