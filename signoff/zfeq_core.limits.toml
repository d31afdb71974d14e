kind = "block"
kit = "ihp-sg13g2"
cells = 72000

[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_latency_cycles"
min = 46656
max = 46656

[[goal]]
figure = "bench_givens_cycles"
max = 58000

[[goal]]
figure = "die_area_um2"
max = 4690000
