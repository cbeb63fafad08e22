# After the tree: groups padded to the slices' leaves, then the common repair
source $::env(PPC_TOP_DIR)/clock_balance.tcl
source $::env(PPC_ROOT)/flow/common/post_cts.tcl
