# Revision B: rounding in the notch output word register, an ECO on revision A's routed layout
include = "signoff/windhoek_pcd.limits.toml"
design = "eco/design_revb.json"
patience = 3

[files]
synth = "build/windhoek_pcd_revb/1_synth.v"
def = "build/windhoek_pcd_revb/6_eco.def"
gds = "build/windhoek_pcd_revb/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/windhoek_pcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windhoek_pcd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# Byte select bits of the APB address: every register is a whole word, so the interface ignores them
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32 bits wide and word addressed; the interface specification ignores address bits 1:0"

# Clock-domain crossings: the APB bridge's four-phase handshake and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
modes = ["func"]
reason = "request into clk and acknowledge into pclk, each through a two-stage pcd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write", "u_apb.addr", "u_apb.wdata"]
modes = ["func"]
reason = "the bridge holds the access from the request's rise until the acknowledge, and the core takes it only on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.err", "u_regs.rdata"]
modes = ["func"]
reason = "the core holds the answer while its acknowledge is high, and the bridge takes it only on the synchronized acknowledge's rising edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages", "u_reset_*.stage"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through a two-stage reset synchronizer on clk and then one stage per unit, whose data is the synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.stages"]
modes = ["func"]
reason = "APB reset: asserted asynchronously, released through a two-stage reset synchronizer on pclk"

[[crossing]]
scheme = "reset"
from = ["u_reset_regs.stage"]
modes = ["func"]
reason = "the registers' reset state reaches pclk through a synchronizer in the bridge, so that accesses end with apb_slverr while the core is in reset"

# Scan ports: budgets set by the project, about 40% of the period in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Functional ports keep their functional budgets during scan shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Static IR drop: the chip's grid feeds each TopMetal2 strap at the die edges it reaches, not along its length.
# Feed points from scripts/power_sources.py on the power grid stage's DEF of the frozen outline.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 1.10, 2028.34], ["TopMetal2", 2911.06, 2028.34], ["TopMetal2", 1.10, 1952.74], ["TopMetal2", 2911.06, 1952.74], ["TopMetal2", 1.10, 1877.14], ["TopMetal2", 2911.06, 1877.14], ["TopMetal2", 1.10, 1801.54], ["TopMetal2", 2911.06, 1801.54], ["TopMetal2", 1.10, 1725.94], ["TopMetal2", 2911.06, 1725.94], ["TopMetal2", 1.10, 1650.34], ["TopMetal2", 2911.06, 1650.34], ["TopMetal2", 1.10, 1574.74], ["TopMetal2", 2911.06, 1574.74], ["TopMetal2", 1.10, 1499.14], ["TopMetal2", 2911.06, 1499.14], ["TopMetal2", 1.10, 1423.54], ["TopMetal2", 2911.06, 1423.54], ["TopMetal2", 1.10, 1347.94], ["TopMetal2", 2911.06, 1347.94], ["TopMetal2", 1.10, 1272.34], ["TopMetal2", 2911.06, 1272.34], ["TopMetal2", 1.10, 1196.74], ["TopMetal2", 2911.06, 1196.74], ["TopMetal2", 1.10, 1121.14], ["TopMetal2", 2911.06, 1121.14], ["TopMetal2", 1.10, 1045.54], ["TopMetal2", 2911.06, 1045.54], ["TopMetal2", 1.10, 969.94], ["TopMetal2", 2911.06, 969.94], ["TopMetal2", 1.10, 894.34], ["TopMetal2", 2911.06, 894.34], ["TopMetal2", 1.10, 818.74], ["TopMetal2", 2911.06, 818.74], ["TopMetal2", 1.10, 743.14], ["TopMetal2", 2911.06, 743.14], ["TopMetal2", 1.10, 667.54], ["TopMetal2", 2911.06, 667.54], ["TopMetal2", 1.10, 591.94], ["TopMetal2", 2911.06, 591.94], ["TopMetal2", 1.10, 516.34], ["TopMetal2", 2911.06, 516.34], ["TopMetal2", 1.10, 440.74], ["TopMetal2", 2911.06, 440.74], ["TopMetal2", 1.10, 365.14], ["TopMetal2", 2911.06, 365.14], ["TopMetal2", 1.10, 289.54], ["TopMetal2", 1.10, 213.94], ["TopMetal2", 1.10, 138.34], ["TopMetal2", 1.10, 62.74]]
sources.VSS = [["TopMetal2", 1.10, 2066.14], ["TopMetal2", 2911.06, 2066.14], ["TopMetal2", 1.10, 1990.54], ["TopMetal2", 2911.06, 1990.54], ["TopMetal2", 1.10, 1914.94], ["TopMetal2", 2911.06, 1914.94], ["TopMetal2", 1.10, 1839.34], ["TopMetal2", 2911.06, 1839.34], ["TopMetal2", 1.10, 1763.74], ["TopMetal2", 2911.06, 1763.74], ["TopMetal2", 1.10, 1688.14], ["TopMetal2", 2911.06, 1688.14], ["TopMetal2", 1.10, 1612.54], ["TopMetal2", 2911.06, 1612.54], ["TopMetal2", 1.10, 1536.94], ["TopMetal2", 2911.06, 1536.94], ["TopMetal2", 1.10, 1461.34], ["TopMetal2", 2911.06, 1461.34], ["TopMetal2", 1.10, 1385.74], ["TopMetal2", 2911.06, 1385.74], ["TopMetal2", 1.10, 1310.14], ["TopMetal2", 2911.06, 1310.14], ["TopMetal2", 1.10, 1234.54], ["TopMetal2", 2911.06, 1234.54], ["TopMetal2", 1.10, 1158.94], ["TopMetal2", 2911.06, 1158.94], ["TopMetal2", 1.10, 1083.34], ["TopMetal2", 2911.06, 1083.34], ["TopMetal2", 1.10, 1007.74], ["TopMetal2", 2911.06, 1007.74], ["TopMetal2", 1.10, 932.14], ["TopMetal2", 2911.06, 932.14], ["TopMetal2", 1.10, 856.54], ["TopMetal2", 2911.06, 856.54], ["TopMetal2", 1.10, 780.94], ["TopMetal2", 2911.06, 780.94], ["TopMetal2", 1.10, 705.34], ["TopMetal2", 2911.06, 705.34], ["TopMetal2", 1.10, 629.74], ["TopMetal2", 2911.06, 629.74], ["TopMetal2", 1.10, 554.14], ["TopMetal2", 2911.06, 554.14], ["TopMetal2", 1.10, 478.54], ["TopMetal2", 2911.06, 478.54], ["TopMetal2", 1.10, 402.94], ["TopMetal2", 2911.06, 402.94], ["TopMetal2", 1.10, 327.34], ["TopMetal2", 2911.06, 327.34], ["TopMetal2", 1.10, 251.74], ["TopMetal2", 1.10, 176.14], ["TopMetal2", 1.10, 100.54], ["TopMetal2", 1.10, 24.94]]

# ---------------------------------------------------------------------------
# [frozen]: the ECO against revision A's final layout
# ---------------------------------------------------------------------------
# Ports, pin shapes and their order, the outline and the clock tree stay as in
# revision A. The ECO holds every cell of the layout in place and at its size,
# the SRAMs included: it adds the rounding's cells and the new flop, and removes
# the cells that nothing reads any more. The except line is generated by
# scripts/eco_frozen_except.py from the ECO's change report (make eco-except);
# make eco fails while it differs.
[frozen]
start = "build/windhoek_pcd/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.round$_DFFE_PP0P_", "rebuffer11162", "rebuffer12241", "rebuffer14464", "rebuffer14465", "rebuffer23728", "rebuffer23814", "u_regs._0468_", "u_regs._0469_", "u_regs._0470_", "u_regs._0471_", "u_regs._0472_", "u_regs._0661_", "u_regs._0662_", "u_regs._0663_", "u_regs._0664_", "u_whiten_weak.u_coef._0351_"]
reason = "u_regs.round is the one new flop, the CTRL.round bit; it joins an existing clock leaf of the notch output word register and is the only new sink of the clock tree. The other names are cells that the ECO removes because nothing reads them any more: the buffers, inverters and hold cells on revision A's truncation wires from the sum registers to the word register, and the gates of the CTRL read-back that the new bit's read-back replaces. The ECO moves and resizes no cell of the layout"

# At most 400 cells added or moved by the ECO
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 400
