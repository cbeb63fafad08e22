# ppc_top scan shift, both clocks at 100 MHz
set ppc_clk_period 10000
set ppc_cfg_period 10000
set ppc_scan_en 1
source constraints/ppc_top_common.sdc
