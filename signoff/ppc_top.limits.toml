# Pyramid patch cache, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0, 0.375]
output_ns = [0, 0.375]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

[[goal]]
figure = "bench_quads_per_cycle"
min = 6.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

# Outline set at RTL freeze: six slices at 60% utilization in two columns and three
# rows with channels of 10 um or less, aspect 0.974, 321.62 x 313.20 um
[[goal]]
figure = "die_area_um2"
max = 100740
