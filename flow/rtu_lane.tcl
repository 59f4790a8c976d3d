# Traversal lane settings

set design rtu_lane
set sdc_func constraints/rtu_lane.func.sdc
set sdc_modes {func constraints/rtu_lane.func.sdc scan_shift constraints/rtu_lane.scan_shift.sdc}
set synth_blackboxes {}

# floorplan
# The outline follows the netlist: cell area with scan flops and taps at 58% of the core,
# core height about 1.95 times its width, both sides rounded up to the pin and row grids.
set core_utilization 0.58
set core_aspect 1.95
set core_margin 0.54
set die_step_x 0.432
set die_step_y 2.16
set fixed_die {}
# Signals start on M2, as at the top: the router's M1 wires and patches beside a cell's M1 pin
# widened the M1 over the cell's V0, which the kit's deck forbids (V0.M1.AUX.3, record 021).
set signal_layers M2-M5
set clock_layers M3-M5
set macro_halo 2.0

# pins
# Spine side on the south edge, west to east in the order that the spine carries them,
# with the clock in the middle; node fetch on the north edge. Pins sit on free M5 tracks.
set pin_layer M5
set pin_edges {
  south {
    scan_in* scan_en test_mode rst_n
    cfg_root* cfg_node_base*
    refill_valid refill_beat* refill_ray_id* refill_data*
    clk
    slot_free box_busy leaf_valid leaf_final leaf_data* leaf_taken
    scan_out*
  }
  north {
    node_req_valid node_req_addr* node_req_tag* node_req_ready
    node_rsp_valid node_rsp_tag* node_rsp_data* node_rsp_ready
  }
}
set pin_min_tracks 2

# power grid
# Rails on M1 and M2, and VDD and VSS stripes on M5 that are also the block's supply pins.
set rail_width 0.018
set stripe_layer M5
set stripe_width 0.120
set stripe_spacing 0.072
set stripe_pitch 10.8
set stripe_offset 2.7

# scan
set scan_clock_domains {clk {0 1 2 3}}
set scan_edge south
set scan_async_inputs {}
set scan_block_rows {}
set block_scan_chains 0

# placement
set place_density 0.66
set place_routability 1
set buffer_inputs 1
set buffer_outputs {}

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40.0
set clock_max_slew 55.0
set hold_margin 10.0
set scan_enable_slew_margin 20

# routing
set global_route_adjustment {M2-M5 0.20}
set routed_setup_margin 5.0
set routed_hold_margin 5.0

# checks
set macro_orientations {}
