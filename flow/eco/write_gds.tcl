# GDS of a saved layout with the kit's cell layouts; the SRAM stub has none
read_db $::env(PPC_ODB)
set platform $::env(PLATFORM_DIR)
write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
    -allow_empty {fakeram.*} $::env(PPC_GDS)
