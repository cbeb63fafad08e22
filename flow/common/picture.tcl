# Picture of a placed DEF
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PPC_DEF)
save_image -resolution 0.1 $::env(PPC_PNG)
