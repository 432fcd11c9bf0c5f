# Queue manager sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned cells: about 50,000 in the first estimate, corrected to the
# 99,700 that synthesis of the frozen RTL gives with eight banks
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram7_2048x39 = 2.5
fakeram7_256x32 = 1.0

# Clocks: setup uncertainty is 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ingress and credits, west edge
[[timing.port]]
name = ["in_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Verdicts, north edge
[[timing.port]]
name = ["vd_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Egress, east edge, across the inspection array
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

# AHB-Lite, south edge, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_ingress_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_walk_cycles_per_hop"
max = 2.0

[[goal]]
figure = "bench_verdict_cycles"
max = 4

# Outline at the RTL freeze of 9d51609: 52% starting utilization of the
# netlist as it is placed, scan flops included, 1.5 times as tall as wide,
# 251.154 x 375.840 um (94,394 um2). The range of 1% each way takes one
# 2.16 um step of the height and the few cells of a later fix.
[[goal]]
figure = "die_area_um2"
min = 93450
max = 95340
