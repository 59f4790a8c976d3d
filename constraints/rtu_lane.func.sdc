# Traversal lane, functional mode

set period 1111.0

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
# Hold scan shift and the test bypasses off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold scan shift and the test bypasses off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Views for the top are written without the driver, which would count into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine ports: the top keeps 70% of the period for its networks and wires
set spine_inputs [get_ports {rst_n refill_valid refill_beat* refill_ray_id* refill_data* leaf_taken cfg_root* cfg_node_base*}]
set spine_outputs [get_ports {slot_free box_busy leaf_valid leaf_final leaf_data*}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# node fetch ports: the node cache's 500 ps and the top's edge wires
# Only a port buffer stands between these ports and the top's, so the lane itself keeps the hold margin
# that the skew between the top's tree and its own needs. The two trees scale apart from SS to FF.
set node_hold_margin 50.0
set node_inputs [get_ports {node_req_ready node_rsp_valid node_rsp_tag* node_rsp_data*}]
set node_outputs [get_ports {node_req_valid node_req_addr* node_req_tag* node_rsp_ready}]
set_input_delay {*}$outside -max 550.0 $node_inputs
set_input_delay {*}$outside -min [expr {-$node_hold_margin}] $node_inputs
set_output_delay {*}$outside -max 550.0 $node_outputs
set_output_delay {*}$outside -min [expr {-$node_hold_margin}] $node_outputs

# test ports: half the period outside
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
