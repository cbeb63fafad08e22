# Slice partition: implementation settings beside the specification's limits
include = "signoff/ppc_slice.limits.toml"
design = "designs/ppc_slice.json"

[files]
synth = "build/ppc_slice/synth/ppc_slice.v"
def = "build/ppc_slice/ppc_slice_final.def"
gds = "build/ppc_slice/ppc_slice_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

[power]
macro_mw.fakeram7_128x64 = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
