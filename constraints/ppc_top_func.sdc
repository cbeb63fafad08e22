# ppc_top functional mode, clk at 1.2 GHz and clk_cfg at 100 MHz
set ppc_clk_period 833
set ppc_cfg_period 10000
set ppc_scan_en 0
source constraints/ppc_top_common.sdc
