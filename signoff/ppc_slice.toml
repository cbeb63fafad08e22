# Slice partition: implementation settings beside the specification's limits
include = "signoff/ppc_slice.limits.toml"
design = "designs/ppc_slice.json"

# The layout judged: revision A's routed slice with its spare pool by default;
# CI passes the placed one.
[vars]
layout = "build/ppc_slice_pool/ppc_slice_pool"

[files]
synth = "build/ppc_slice/synth/ppc_slice.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_slice_shift.sdc"]

# Port budgets of the partition, derived in the specification: every port is
# registered inside, so the top takes 60% of the period, the broadcasts from the
# east strip 75%, and scan_en 25% for its tree into every flop. Inputs from the
# top's registers change no earlier than 4% of the period. Every output is
# loaded as the longest net of the routed top from a slice pin to a strip.
[[timing.port]]
name = "scan_en"
input_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [4, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = "fill_valid"
input_pct = [4, 70]

[[timing.port]]
name = "fill_*"
input_pct = [4, 75]

[[timing.port]]
name = "ctl_*"
input_pct = [4, 75]

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# No power.macro_mw for the SRAMs: the sign-off adds it to the Liberty model's
# power, which already counts each SRAM at one access a cycle. The model charges
# 1.345 pJ on every clock edge, enabled or not, so each SRAM draws 3.37 mW at
# 1.2 GHz with its leakage, although the workload enables it on fewer than half
# of the cycles.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
