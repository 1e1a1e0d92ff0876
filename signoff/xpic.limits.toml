# Chalkstone-XPIC limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Port budgets by interface and mode

[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 25.0

[[timing.port]]
name = ["ahb_*", "irq", "hresetn"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 25.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 25.0

# Throughput and estimate-to-apply latency, from the testbench

[[goal]]
figure = "bench_msym_per_s"
min = 640.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# Outline, fixed at RTL freeze: 2,710.08 x 1,806.84 um at a starting
# utilization of 62% (block specification, outline)

[[goal]]
figure = "die_area_um2"
min = 4896000.0
max = 4897500.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505
