name,figure,value
rtu_lane,bench_box_tests_per_cycle,7.9968
rtu_lane,bench_cycles,6284
rtu_lane,cell_area_um2,8040.3
rtu_lane,core_area_um2,13173.6
rtu_lane,die_area_um2,13436.9
rtu_lane,excepted_endpoints,0
rtu_lane,exceptions,4
rtu_lane,hold_slack_ns,0.009693
rtu_lane,period_ns,1.111
rtu_lane,power_mw,10.461
rtu_lane,setup_slack_ns,0.013663
rtu_lane,synth_cells,37831
rtu_lane,timed_endpoints,50116
rtu_lane,wire_length_um,280126
