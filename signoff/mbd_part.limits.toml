kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "capture_clk"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 14120
