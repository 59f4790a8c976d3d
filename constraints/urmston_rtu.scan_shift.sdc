# Ray traversal unit, scan shift

set period 10000.0

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 33.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10.0 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have typical views only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# test controls
# Hold the flops in shift and open every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Hold the test bypasses on, as the tester does during shift.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# port budgets: the tester's 3.0 ns both ways, on the clock of each port's chain or interface
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set pclk_ports [get_ports {apb_* presetn scan_in[10] scan_out[10]}]
set clk_inputs [all_inputs -no_clocks]
set clk_outputs [all_outputs]
foreach port $pclk_ports {
  set clk_inputs [delete_from_list $clk_inputs $port]
  set clk_outputs [delete_from_list $clk_outputs $port]
}
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[10]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[10]}]
set_input_delay {*}$clk_outside -max 3000.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$pclk_outside -max 3000.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 3000.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# resets
# rst_n is held steady by the tester through shift and reaches only its synchronizer and the test bypass, so bound it to one period and drop its hold check, as in functional mode.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is held steady by the tester through shift and reaches only its synchronizer and the test bypass, so bound it to one period and drop its hold check, as in functional mode.
set_max_delay -ignore_clock_latency $period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between pclk and clk
# Configuration moves to clk by a four-phase handshake on held words: the request meets a two-flop synchronizer and
# the words are captured only after it, so every pclk-to-clk path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status moves to pclk by the same handshake, so every clk-to-pclk path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
