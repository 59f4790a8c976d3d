# Urmston-RTU traversal lane: the specification's limits
kind = "block"
kit = "asap7"

# planned 25,000 cells; ceiling at twice that
cells = 50000

# lane share of the 3% static drop per rail; the top takes 2.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# lane outline fixed at RTL freeze: 82.944 x 162.000 um, 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13437
