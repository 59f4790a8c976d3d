# Ray traversal unit, functional mode

set clk_period 1111.0
set pclk_period 5000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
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
# Hold scan shift and the test bypasses off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold scan shift and the test bypasses off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ray in and leaf out: inputs 445 ps, outputs 555 ps outside
set stream_inputs [get_ports {ray_in_valid ray_in_data* leaf_out_ready}]
set stream_outputs [get_ports {ray_in_ready leaf_out_valid leaf_out_data*}]
set_input_delay {*}$clk_outside -max 445.0 $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max 555.0 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# node fetch, 500 ps both ways
set node_inputs [get_ports {node*_req_ready node*_rsp_valid node*_rsp_data* node*_rsp_tag*}]
set node_outputs [get_ports {node*_req_valid node*_req_addr* node*_req_tag* node*_rsp_ready}]
set_input_delay {*}$clk_outside -max 500.0 $node_inputs
set_input_delay {*}$clk_outside -min 0.0 $node_inputs
set_output_delay {*}$clk_outside -max 500.0 $node_outputs
set_output_delay {*}$clk_outside -min 0.0 $node_outputs

# texture pass-through, 610 ps each side
set texture_inputs [get_ports {tex_in_*}]
set texture_outputs [get_ports {tex_out_*}]
set_input_delay {*}$clk_outside -max 610.0 $texture_inputs
set_input_delay {*}$clk_outside -min 0.0 $texture_inputs
set_output_delay {*}$clk_outside -max 610.0 $texture_outputs
set_output_delay {*}$clk_outside -min 0.0 $texture_outputs

# APB, 2.0 ns both ways on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 2000.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2000.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# test ports, half the period of their chain's clock outside
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $test_outputs
set_output_delay {*}$clk_outside -min 0.0 $test_outputs
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[10]}]

# resets
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
# rst_n is asserted asynchronously and reaches only its two-flop synchronizer, so bound it to one clk period and drop its hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and reaches only its two-flop synchronizer, so bound it to one pclk period and drop its hold check.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between pclk and clk
# Configuration moves to clk by a four-phase handshake on held words: the request meets a two-flop synchronizer and
# the words are captured only after it, so every pclk-to-clk path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status moves to pclk by the same handshake, so every clk-to-pclk path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
