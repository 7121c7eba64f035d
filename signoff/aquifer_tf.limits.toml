kind = "block"
kit = "ihp-sg13g2"
cells = 144000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "cand_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trk_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_throughput_mtracks_s"
min = 22.8

[[goal]]
figure = "bench_latency_cycles"
max = 56

[[goal]]
figure = "die_area_um2"
min = 4500000
max = 4600000
