# Mancos-TSE top sign-off

include = "signoff/mancos_tse.limits.toml"
design = "designs/mancos_tse.json"

[vars]
lane_views = "build/tse_lane/views"

[files]
synth = "build/mancos_tse/synth.v"
def = "build/mancos_tse/final.def"
gds = "build/mancos_tse/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mancos_tse.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/mancos_tse.scan_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tse_lane"
lef = "$lane_views/tse_lane.lef"
gds = "build/tse_lane/final.gds"
report = "build/signoff/tse_lane/report.json"
lib = { slow = "$lane_views/tse_lane_slow.lib", typical = "$lane_views/tse_lane_typ.lib", fast = "$lane_views/tse_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous pins, each released through its reset synchronizer"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_cfg_bus.ack", "u_cfg_bus.search_ready"]
reason = "request, acknowledge and search-ready levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata"]
reason = "held in pclk registers while the request is high, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bus.rdata", "u_cfg_bus.err"]
reason = "held in clk_srch registers while the acknowledge is high, and read only after the synchronized acknowledge"

# Interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bus.irq_level"]
reason = "masked interrupt level, a clk_srch register with no logic after it, into the two-stage synchronizer with clear ahead of the pin register"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte address bits are ignored; an access starts on apb_psel and ends with apb_pready, so apb_penable carries nothing the slave needs"

# Density
# The lanes' fill lies in their own layouts, and the top owns TopMetal2
# over them, so the kit's density rules are judged on the top's layout.
[decks]
density = true

# Goals of release 1.3, derived in the design plan under "Outline of
# release 1.3": the top's own standard cells, spare cells included, the
# power of the engine on the workload (release 1.2's at most), and the
# outline of four lanes, three channels and the fill column at 2.5:1
[[goal]]
figure = "cell_area_um2"
max = 395000

[[goal]]
figure = "power_mw"
max = 163.3

[[goal]]
figure = "die_area_um2"
max = 9145977
