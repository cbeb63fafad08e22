# Read a saved stage with both corners' libraries, its constraints and the wire values
set platform /opt/orfs/flow/platforms/asap7
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(PPC_ODB)
read_sdc $::env(PPC_SDC)
source $platform/setRC.tcl
