kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: 1,159.68 x 1,617.84 um, from the routed cell area at 56% and 1:1.4
[[goal]]
figure = "die_area_um2"
max = 1876200
