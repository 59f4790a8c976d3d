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
urmston_rtu,bench_box_tests_per_cycle,7.9968
urmston_rtu,bench_cycles,6284
urmston_rtu,cell_area_um2,4874.59
urmston_rtu,core_area_um2,300633
urmston_rtu,die_area_um2,305662
urmston_rtu,excepted_endpoints,798
urmston_rtu,exceptions,20
urmston_rtu,hold_slack_ns,0.009209
urmston_rtu,max_delays_ns,16.111
urmston_rtu,period_ns,1.111
urmston_rtu,power_mw,202.242
urmston_rtu,setup_slack_ns,0.030468
urmston_rtu,synth_cells,19135
urmston_rtu,timed_endpoints,31977
urmston_rtu,wire_length_um,1.25649e+06
