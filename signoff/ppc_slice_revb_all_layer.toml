# Slice of revision B as release 1.4 built it: the all-layer edge-replicate ECO
# on revision A's routed slice without its spare pool (make revb_eco
# REVB_FORM=all_layer)
include = "signoff/ppc_slice.limits.toml"
design = "designs/ppc_slice_revb.json"
name = "ppc_slice_revb_all_layer"

[vars]
layout = "build/ppc_slice_revb/ppc_slice_revb"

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

# Everything but the ECO's own cells stays where revision A put it. The ECO
# adds no flop and moves no cell, so the clock tree and the chains are those
# of revision A and nothing is excepted. Fill and decap cells, which the ECO
# takes out under its new gates and puts back in the gaps, are not compared.
[frozen]
start = "build/ppc_slice_revb/start/ppc_slice_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the ECO's size
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
