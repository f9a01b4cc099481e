# Mancos-TSE lane sign-off

include = "signoff/tse_lane.limits.toml"
design = "designs/tse_lane.json"

# clk_fill enters on its own port, but the top makes it from clk_srch at a fixed phase.
related_clocks = [["clk_srch", "clk_fill"]]

[files]
synth = "build/tse_lane/synth.v"
def = "build/tse_lane/final.def"
gds = "build/tse_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tse_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tse_lane.scan_shift.sdc"]

# Port budgets, derived in the design plan under "Lane port budgets"
[[timing.port]]
name = "fill_in_*"
modes = ["func"]
input_ns = [-0.15, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "fill_out_*"
modes = ["func"]
output_ns = [-0.15, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "fill_credit"
modes = ["func"]
output_ns = [0.0, 8.333]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "match_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "fill_in_*"
modes = ["scan_shift"]
input_ns = [-0.15, 24.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "fill_out_*"
modes = ["scan_shift"]
output_ns = [-0.15, 24.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 50
against = "mean"

# SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

# Goals of release 1.3, derived in the design plan under "Outline of
# release 1.3": the placed standard cells, spare cells included, and the
# outline from the routed area of its trial at 56% and 1:1.4
[[goal]]
figure = "cell_area_um2"
max = 690000

[[goal]]
figure = "die_area_um2"
max = 1824608
