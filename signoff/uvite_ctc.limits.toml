kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_core_d2*"]
modes = ["func_hi", "func_lo"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_mem_d2*"]
modes = ["func_hi", "func_lo"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core*"]
modes = ["func_hi", "func_lo"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_mem*"]
modes = ["func_hi", "func_lo"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["hclk*"]
modes = ["func_hi", "func_lo"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["in_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 39.6]
output_pct = [0.0, 39.6]

[[timing.port]]
name = ["out_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 45.6]
output_pct = [0.0, 45.6]

[[timing.port]]
name = ["phy_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func_hi", "func_lo"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_core", "clk_mem", "hclk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_in_cycles_per_sample_hi"
max = 2.0

[[goal]]
figure = "bench_out_cycles_per_sample_hi"
max = 2.0

[[goal]]
figure = "bench_in_cycles_per_sample_lo"
max = 2.0

[[goal]]
figure = "bench_out_cycles_per_sample_lo"
max = 2.0

[[goal]]
figure = "bench_out_start_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
min = 3081700
max = 3081900
