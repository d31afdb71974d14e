kind = "block"
kit = "ihp-sg13g2"
cells = 2000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "domain_off"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "domain_off"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func", "domain_off"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_req"
modes = ["func", "domain_off"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_we"
modes = ["func", "domain_off"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_addr*"
modes = ["func", "domain_off"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "domain_off"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_ack"
modes = ["func", "domain_off"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "domain_off"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_latency_cycles"
min = 46656
max = 46656

[[goal]]
figure = "bench_givens_cycles"
max = 58000

[[goal]]
figure = "die_area_um2"
max = 4930000
