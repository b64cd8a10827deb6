kind = "block"
kit = "asap7"
cells = 42000                          # twice the estimate of 21,000 cells

[limits]
ir_drop_pct = 0.5                      # the partition's share of the 3% budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                      # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# OUTLINE
# The partition at 52% starting utilization: 209.088 x 51.84 um = 10,839 um2,
# with 1% for the row and track grid.
[[goal]]
figure = "die_area_um2"
max = 10950
