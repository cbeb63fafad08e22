# Top level of revision B: the top of revision A, unchanged, over the revision B slice
include = ["signoff/ppc_top.limits.toml", "signoff/ppc_top.sources.toml"]
design = "designs/ppc_top_revb.json"
name = "ppc_top_revb"

# The top's own layout is revision A's: its DEF as routed, and its GDS with the
# revision B slice put in place of the old one (make revb_top_gds). The slice
# keeps its outline, pins and views' names, so nothing of the top changes.
# Release 1.4's all-layer form is judged with -D slice_views=build/ppc_slice_revb/views
# -D top_gds=build/revb/ppc_top_revb.gds.
[vars]
slice_views = "build/ppc_slice_revb_metal/views"
top_gds = "build/revb/ppc_top_revb_metal.gds"

[files]
synth = "build/ppc_top/synth/ppc_top.v"
def = "build/ppc_top/ppc_top_final.def"
gds = "$top_gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_top_shift.sdc"]

# Drivers and loads of every port, and the scan ports' budget; the tracker,
# memory and register ports' budgets are the specification's.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

# In shift mode the interfaces keep their functional budgets, scaled to the
# 10 ns shift clock where they are a share of the period.
[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0, 0.375]
output_ns = [0, 0.375]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "ppc_slice"
lef = "$slice_views/ppc_slice.lef"
gds = "$slice_views/ppc_slice.gds"
lib = { slow = "$slice_views/ppc_slice_slow.lib", fast = "$slice_views/ppc_slice_fast.lib", typical = "$slice_views/ppc_slice_typical.lib" }
report = "build/revb/signoff_slice/report.json"

# Each SRAM counts once, by its Liberty model in the slice's own run, whose
# power the top takes for every slice; the SRAMs are no macros of the top's layout.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each sampled by a two-flop synchronizer in its own domain"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every line read is one INCR burst of two 32-byte beats, normal non-cacheable bufferable, unprivileged secure data, so these burst fields never change"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded; every burst has exactly two beats, so the beat count marks the last one and axi_rlast is only checked by an assertion"

# Register bridge between clk_cfg and clk, as the specification's register
# bridge gives it: a four-phase request and acknowledge, each through a
# two-flop synchronizer, and the data held while they travel.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.bridge_ack", "u_cfg_bridge.bridge_req"]
reason = "request (clk_cfg to clk) and acknowledge (clk to clk_cfg) of the four-phase handshake, each through ppc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.host_addr", "u_cfg_bridge.host_wdata", "u_cfg_bridge.host_write"]
to = ["u_cfg_bridge.access_addr", "u_cfg_bridge.access_wdata", "u_cfg_bridge.access_write"]
reason = "the clk_cfg side holds the access from before it raises the request until the acknowledge returns, and the clk side copies it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
to = ["u_cfg_bridge.cfg_rdata"]
reason = "the read data is held from before the clk side raises the acknowledge until the next access, and the clk_cfg side copies it only after the synchronized acknowledge"

# The scan inputs of the first slices of each chain come straight from the
# pins, which carry no clock in functional mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice0.scan_in", "u_slice3.scan_in"]
modes = ["func"]
reason = "scan_in is read only in shift mode; in functional mode scan_en is 0 and every scan flop of the slices takes its D input"
