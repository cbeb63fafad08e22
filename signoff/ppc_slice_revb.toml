# Slice of revision B by metal alone: the edge-replicate ECO on the spares of
# revision A's pool
include = "signoff/ppc_slice.limits.toml"
design = "designs/ppc_slice_revb.json"
name = "ppc_slice_revb"

[vars]
layout = "build/ppc_slice_revb_metal/ppc_slice_revb"

# The reference netlist is a synthesis of the patched RTL (make revb_equiv).
[files]
synth = "build/revb/equiv/stages/ppc_slice.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_slice_shift.sdc"]

# port budgets as for revision A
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

# A metal-only change: every cell of revision A with its pool, fill and decap
# included, stays as it was, so nothing is added, removed, moved or resized.
[frozen]
start = "build/ppc_slice_revb_metal/start/ppc_slice_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0
