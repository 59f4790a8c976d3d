# Ray traversal unit settings

set design urmston_rtu
set sdc_func constraints/urmston_rtu.func.sdc
set sdc_modes {func constraints/urmston_rtu.func.sdc scan_shift constraints/urmston_rtu.scan_shift.sdc}
set synth_blackboxes {rtu_lane}

# floorplan
# Two rows of eight lanes around the spine, with the head for the SRAM column at the west end.
# The die follows from the lane's abstract: head, eight lanes and seven channels across,
# two lane rows and the spine up, each on the grid of the lane's M5 pins and of the rows.
set lane_master rtu_lane
set lane_rows {
  north {u_lane00 u_lane01 u_lane02 u_lane03 u_lane04 u_lane05 u_lane06 u_lane07}
  south {u_lane08 u_lane09 u_lane10 u_lane11 u_lane12 u_lane13 u_lane14 u_lane15}
}
set lane_orientations {north R0 south MX}
set lane_columns 8
set lane_channel 4.0
set head_width 75.0
set spine_height 57.0
set edge_margin 2.16
# Rows between each lane row and its die edge hold the node fetch ports' buffers.
set port_band 4.32
set east_margin 4.32
set core_margin 2.16
set die_step_x 0.432
set die_step_y 2.16
# The outline was fixed at RTL freeze, and the lane abstract gives the same figures. The bump feed
# points of the static drop check are derived from it and from the straps below.
set fixed_die {773.28 395.28}
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 2.0

# memories
# North to south: pool bank 0 flush with the core's north edge, leaf banks 0 and 1 about the spine's
# middle, pool bank 1 flush with the south edge. Banks are told apart by name, and each is mirrored
# so that its pins face east toward the logic.
set memory_column {fakeram7_256x256 0 fakeram_256x64 0 fakeram_256x64 1 fakeram7_256x256 1}
set memory_orientation MY
# Rows and M4 tracks meet every 2.16 um, so memories placed on that step have their M4 pins on tracks.
set memory_step_y 2.16
set memory_west_gap 2.16
set memory_middle_gap 4.32
set macro_orientations {
  fakeram7_256x256 {R0 MY}
  fakeram_256x64 {R0 MY}
  rtu_lane {R0 MX}
}

# pins
# West edge from north to south in the order of the head's data flow, with the texture bus, clocks,
# resets and test pins level with the spine; node fetch pins lie over the lane pins that they feed.
# West pins are on M6, which passes over the memory column, clear of the M6 straps.
set pin_layer_west M6
set pin_layer_east M4
set pin_zones {
  west north {ray_in_* apb_*}
  west spine {clk rst_n pclk presetn tex_in_* scan_en test_mode scan_in* scan_out*}
  west south {leaf_out_*}
  east spine {tex_out_*}
}
set pin_min_tracks 2

# power grid
# Rails on M1 and M2 and M5 stripes where the top has cells, M6 straps across the die that also
# meet the lanes' M5 pins, and M7, M8 and M9 over the die, M8 and M9 as the mesh with the supply
# pins on M9. The SRAMs draw their current through their M4 straps, so the memory grid adds wide M5
# stripes across them, M6 and M7 stripes at a quarter of the core straps' pitch, and M8 pairs at a
# quarter of the core's M8 pitch. Fed through the core straps alone, the leaf writer's SRAMs dropped
# 35 mV. With one rail a bump site, the nearest bump of a leaf SRAM's rail can lie 37 um away along
# the M9 strap over the column, so the M8 pairs join the memory M7 stripes to that strap along the
# SRAM's whole height and share the north-south current with it.
set rail_width 0.018
set stripe_layer M5
set stripe_width 0.120
set stripe_spacing 0.072
set stripe_pitch 10.8
# Start the stripes so that a VSS stripe meets the rails' ends east of the pool SRAMs, which are
# otherwise fed 10.6 um along the rails.
set stripe_offset 3.024
set memory_stripes {
  M5 0.312 0.096 2.7 1.0
  M6 0.288 0.096 5.4 2.0
  M7 0.544 0.192 5.4 2.0
  M8 2.000 1.000 9.18 1.0
}
# The static drop check takes a lane's 15 mA a rail in at the middle of its M5 pins, stripes of
# 0.12 um with 3.9 ohm a micron. Two M6 pairs cross each lane row there, M7 straps every 10.8 um
# carry the current up, and the M8 pairs, with the bumps on them, repeat at a sixth of the 220.32 um
# between the two rows' middles, so that a row of bumps lies over each lane row's middle. The rule
# deck allows M6 and M7 up to 0.64 um wide, and 0.61 um gives two rows of V5 cuts. The M9 offset
# leaves room for the last pair's VDD strap inside the core, so that every M9 pair carries bumps of
# both rails and the east lanes keep their VDD bumps.
set lane_middle_straps {M6 0.610 0.096 2}
set straps {
  M6 0.288 0.096 21.6 5.4
  M7 0.608 0.192 10.8 5.4
  M8 2.000 1.000 36.72 8.88
  M9 2.000 1.000 50.4 9.0
}

# scan
set scan_clock_domains {clk {8 9} pclk {10}}
set scan_edge west
set scan_async_inputs {rst_n presetn}
set scan_block_rows {
  {u_lane00 u_lane01 u_lane02 u_lane03 u_lane04 u_lane05 u_lane06 u_lane07}
  {u_lane08 u_lane09 u_lane10 u_lane11 u_lane12 u_lane13 u_lane14 u_lane15}
}
set block_scan_chains 4

# placement
set place_density 0.60
set place_routability 0
set buffer_inputs 1
# A lane pin drives these outputs, so they get a buffer of their own in the port band.
set buffer_outputs {node*}
set output_port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40.0
set clock_max_slew 55.0
set hold_margin 10.0
set scan_enable_slew_margin 20

# routing
set global_route_adjustment {M2-M7 0.25}
set routed_setup_margin 5.0
set routed_hold_margin 5.0
