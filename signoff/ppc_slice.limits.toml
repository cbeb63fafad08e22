# Pyramid patch cache, slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_slice_quads_per_cycle"
min = 1.0

# Outline set at RTL freeze: 60% utilization of the frozen netlist, 122.04 x 95.58 um
[[goal]]
figure = "die_area_um2"
max = 11670
