kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# the top's share of the 3% static drop per rail; each slice takes 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.03]

# scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# keys, results and every other clk port in the functional mode. This entry
# names no mode, so that the tighter entries that follow it, here and in the
# ECO revision's configuration, are merged ahead of it.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput: 1000 x keys accepted per slice / (window cycles - cycles taken
# by table updates and re-entries), worst slice, keys offered every cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

# key accepted to result, worst lookup that is not a hairpin
[[goal]]
figure = "bench_latency_cycles"
max = 26

# die at RTL freeze: four slice outlines, channels of at most 12 um and the
# south strip, 209.736 x 574.56 um
[[goal]]
figure = "die_area_um2"
max = 120510
