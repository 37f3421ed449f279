kind = "block"
kit = "ihp-sg13g2"
# Planned size, set from synthesis at QUEUES 4
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.04, 0.2]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.04, 0.2]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.2]

# Ingress cells in, credits out
[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.2]

# Egress words out, ready in
[[timing.port]]
name = "eg*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ptp_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload, all four outputs busy
[[goal]]
figure = "bench_egress_gbps"
min = 17.9

# Outline at 52% utilization, 1.5 times taller than wide
[[goal]]
figure = "die_area_um2"
max = 5030000
