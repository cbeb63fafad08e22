# Read one level's layout with the typical libraries and the activity for power

set out $::env(PPC_IR_OUT)
source $out/settings.tcl

set platform $::env(PPC_IR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
foreach lef $::env(PPC_IR_LEFS) { read_lef $lef }
foreach lib $::env(PPC_IR_LIBS) { read_liberty $lib }

# laid-out design, as DEF or as a saved database
set design $::env(PPC_IR_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}
read_sdc $::env(PPC_IR_SDC)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
proc microns {value} { expr {$value / $::scale} }

# Wire and via resistance are the platform's up to M7. The platform gives M8 and
# M9 none, so they take M7's sheet resistance (0.40 ohm a square) as in the
# sign-off; the flow's final report takes them 12 to 19% lower.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
        puts [format "resistance %s %.4f ohm" [$layer getName] [$layer getResistance]]
    }
}

# Activity comes from the workload's dump where there is one, else from one input
# activity propagated through the logic.
set scope [set ir_scope_[$block getName]]
if {$ir_workload eq ""} {
    set_power_activity -input -activity $ir_activity
} elseif {[file extension $ir_workload] eq ".saif"} {
    read_saif -scope $scope $ir_workload
} else {
    read_vcd -scope $scope $ir_workload
}

set_pdnsim_net_voltage -net VDD -voltage $ir_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SRAMs at their fixed power
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { lappend srams $inst }
}
foreach sram $srams {
    set_pdnsim_inst_power -inst [$sram getName] -power [expr {$ir_sram_mw * 1e-3}]
}
