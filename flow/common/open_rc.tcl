# Parasitics of a routed DEF by OpenROAD's extractor, with the kit's rules and
# via resistances, written as SPEF. The top's route repair reads them back to
# judge slew as the sign-off's extraction gives it (flow/ppc_top/route_eco.tcl).
#   PPC_RC_LEFS  technology LEF first, then the cells' and blocks' LEFs
#   PPC_RC_DEF   routed design
#   PPC_RC_SPEF  output
foreach lef $::env(PPC_RC_LEFS) { read_lef $lef }
read_def $::env(PPC_RC_DEF)
# a library sets the command units that the kit's set_layer_rc lines use
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PPC_RC_SPEF)
