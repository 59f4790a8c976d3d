# Functional constraints with too much setup uncertainty

# Take 200 ps of setup uncertainty on clk, which no routed top meets.
source constraints/urmston_rtu.func.sdc
set_clock_uncertainty -setup 200.0 [get_clocks clk]
