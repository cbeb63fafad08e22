# Picture of a placed or routed DEF
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
if {[info exists ::env(PPC_EXTRA_LEFS)]} {
    foreach lef $::env(PPC_EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(PPC_DEF)

# micrometres a pixel
set resolution 0.1
if {[info exists ::env(PPC_RESOLUTION)]} { set resolution $::env(PPC_RESOLUTION) }
# The top's supply mesh covers everything else, so supply nets can be left out.
set options {}
if {[info exists ::env(PPC_HIDE_SUPPLY)] && $::env(PPC_HIDE_SUPPLY)} {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -resolution $resolution {*}$options $::env(PPC_PNG)
