kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "clk_srch"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fill"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_seq"
modes = ["func"]
period_ns = 33.332
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 13.3]
output_ns = [0.0, 13.3]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[goal]]
figure = "bench_scan_bytes_per_kcycle"
min = 32000

# Outline at RTL freeze: 4,845.12 x 1,939.14 um, four lanes in a row at 2.5:1
[[goal]]
figure = "die_area_um2"
max = 9395400
