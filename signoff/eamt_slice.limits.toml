kind = "block"
kit = "asap7"

# twice the planned 25,000 cells of one slice
cells = 50000

[limits]
# the slice's share of the 3% static drop per rail; the top takes 2.0
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# scan shift, ahead of the functional entries because the first match binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# outline at the 53% starting utilization, fixed at RTL freeze:
# 188.136 x 118.26 um
[[goal]]
figure = "die_area_um2"
max = 22250
