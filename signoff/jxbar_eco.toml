include = "signoff/jxbar.limits.toml"
design = "design.json"

# The kit's latch-up rules run flat on one core: 1 h 53 min alone (run m22), and more than
# the three hours of patience 3 with other runs beside them (run d16): patience 6 gives
# each DRC part six hours
patience = 6

# axi_aclk is clk divided by two outside the block, with coincident rising edges
related_clocks = [["clk", "axi_aclk"]]

# The ECO changes no RTL, so the base revision's synthesized netlist stays the reference
[files]
synth = "build/flow/synth/jxbar.v"
def = "build/eco/jxbar_eco.def"
gds = "build/eco/jxbar_eco.gds"

# The start is the copy of the routed base that the ECO script read. Buffers may be
# added, and nothing else of the base may change: no cell moves, resizes or leaves, the
# clock tree, ports, pins and outline stay, and so does the grid on the top layers,
# which carry no signal wire.
[frozen]
start = "build/eco/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

[[mode]]
name = "func"
sdc = ["constraints/jxbar_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jxbar_shift_eco.sdc"]

# ECO targets: 60 ps of hold uncertainty in both modes. The 0.7 ns transition limit
# stands in both ECO constraint files, since the locked limits already set max_slew_ns.
[[timing.clock]]
name = "clk"
modes = ["func"]
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.06, 0.2]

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
