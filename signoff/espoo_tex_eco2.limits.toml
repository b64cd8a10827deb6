# Release 1.4: a metal-only ECO on release 1.3's routed top. The limits are the top's, unchanged,
# under the ECO's name, and the change keeps every base layer, the pins and the outline.
kind = "block"
kit = "asap7"
cells = 36000                          # twice the estimate of 18,000 cells of the top's own

[limits]
ir_drop_pct = 2.5                      # the top's share of the 3% budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                      # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                        # AHB fabric, 400 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# WEST EDGE: texture address and filter unit
[[timing.port]]
name = ["req_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# EAST EDGE: L2 crossbar
[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# NORTH EDGE: AHB-Lite fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_hit_accepts_per_cycle"
min = 1.0

[[goal]]
figure = "bench_min_hit_returns_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_l1_hit_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_l0_hit_latency_cycles"
max = 4

# OUTLINE
# The strip at 52% starting utilization with the banks counted by content:
# 481.68 x 118.8 um = 57,224 um2, with 1% for the row and track grid.
[[goal]]
figure = "die_area_um2"
max = 57800

# METAL ONLY
# The ECO keeps the base layers (every cell, spares included, and fill where they were), the pins
# and the outline of its start; the project names the start database and the masks it also holds.
[frozen]
keep = ["base_layers", "pins", "outline"]
