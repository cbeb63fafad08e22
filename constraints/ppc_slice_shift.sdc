# ppc_slice scan shift, clk at 100 MHz
set ppc_period 10000
set ppc_scan_en 1
source constraints/ppc_slice_common.sdc
