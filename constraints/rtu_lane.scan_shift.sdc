# Traversal lane, scan shift

set period 10000.0

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold the flops in shift and open every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold the test bypasses on, as the tester does during shift.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# Views for the top are written without the driver, which would count into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# port budgets: the tester's 3.0 ns both ways
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3000.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
