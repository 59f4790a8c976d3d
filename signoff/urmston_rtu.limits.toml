# Urmston-RTU top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 19,000 cells outside the lanes; ceiling at twice that
cells = 38000

# top share of the 3% static drop per rail; the lane takes 1.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# west edge streams: inputs 445 ps, outputs 555 ps outside
[[timing.port]]
name = ["ray_in_*", "leaf_out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "node*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tex_in_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "tex_out_*"
modes = ["func"]
output_ns = [0.0, 0.610]

# test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[goal]]
figure = "bench_box_tests_per_cycle"
min = 8.0

# outline fixed at RTL freeze: 773.28 x 395.28 um (about 2:1), lanes at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 305663
