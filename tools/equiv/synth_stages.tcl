# Synthesis as tools/synth.tcl runs it, with the inner stages written for the checker
#   gatesyn tools/equiv/synth_stages.tcl stages DIR ARGUMENTS-OF-SYNTH.TCL

set stages [lindex $argv 1]
set argv [lrange $argv 2 end]

# The stages do not change the netlist, so it can be compared with the flow's own.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages
}

source [file join [file dirname [info script]] .. synth.tcl]
