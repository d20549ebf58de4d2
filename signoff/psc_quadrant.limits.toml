kind = "block"
kit = "asap7"
cells = 29400

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_sweep_cycles"
max = 512

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# Outline at RTL freeze: 52% utilization of the core left by the eight banks
[[goal]]
figure = "die_area_um2"
max = 19412
