# Top level: implementation settings beside the specification's limits
include = "signoff/ppc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ppc_top/synth/ppc_top.v"
def = "build/ppc_top/ppc_top_final.def"
gds = "build/ppc_top/ppc_top_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[[macro]]
name = "ppc_slice"
lef = "build/ppc_slice/views/ppc_slice.lef"
gds = "build/ppc_slice/ppc_slice_final.gds"
lib = { slow = "build/ppc_slice/views/ppc_slice_slow.lib", fast = "build/ppc_slice/views/ppc_slice_fast.lib", typical = "build/ppc_slice/views/ppc_slice_typical.lib" }

[power]
macro_mw.fakeram7_128x64 = 3.0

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
