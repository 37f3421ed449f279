include = "signoff/jxbar.limits.toml"
design = "design.json"

# The kit's latch-up rules run flat on one core: 1 h 53 min alone (run m22), and more than
# the three hours of patience 3 with other runs beside them (run d16): patience 6 gives
# each DRC part six hours
patience = 6

# axi_aclk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/synth/jxbar.v"
def = "build/flow/results/ihp-sg13g2/jxbar/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/jxbar/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jxbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jxbar_shift.sdc"]

# Tester budgets: a quarter of each chain's clock period in func, and of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.79]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.79]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.79]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Shift mode comes first: scan_en holds both synchronized resets inactive, so the raw
# resets reach only the synchronizer flops and nothing follows from them.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "scan_en forces both synchronizer outputs inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside the block, asserted asynchronously and released by u_core_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "AXI reset from outside the block, asserted asynchronously and released by u_axi_reset_sync on axi_aclk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement into one chain for each bit of scan_in"

# Registers are 32-bit words at byte addresses, so bits 1:0 of an AXI address select
# nothing (the register map ignores them)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI byte address bits below the 32-bit word are ignored by the register map"
