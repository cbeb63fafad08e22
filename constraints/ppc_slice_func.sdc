# ppc_slice functional mode, clk at 1.2 GHz
set ppc_period 833
set ppc_scan_en 0
source constraints/ppc_slice_common.sdc
