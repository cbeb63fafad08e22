# Before the tree: the common wire setting, then the top's own clock trunk. The
# tree builder works only on the nets below the trunk.
source $::env(PPC_ROOT)/flow/common/pre_cts.tcl
source $::env(PPC_TOP_DIR)/clock_trunk.tcl
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::ppc_tree_nets]]
