name,figure,value
rtu_lane,bench_box_tests_per_cycle,8
rtu_lane,bench_cycles,6855
rtu_lane,cell_area_um2,8014.77
rtu_lane,core_area_um2,13173.6
rtu_lane,die_area_um2,13436.9
rtu_lane,excepted_endpoints,0
rtu_lane,exceptions,4
rtu_lane,hold_slack_ns,0.005789
rtu_lane,period_ns,1.111
rtu_lane,power_mw,10.1883
rtu_lane,setup_slack_ns,0.022903
rtu_lane,synth_cells,37665
rtu_lane,timed_endpoints,50122
rtu_lane,wire_length_um,280974
urmston_rtu,bench_box_tests_per_cycle,8
urmston_rtu,bench_cycles,6855
urmston_rtu,cell_area_um2,5132.74
urmston_rtu,core_area_um2,300633
urmston_rtu,die_area_um2,305662
urmston_rtu,excepted_endpoints,2016
urmston_rtu,exceptions,20
urmston_rtu,hold_slack_ns,0.008716
urmston_rtu,max_delays_ns,16.111
urmston_rtu,period_ns,1.111
urmston_rtu,power_mw,197.875
urmston_rtu,setup_slack_ns,0.046216
urmston_rtu,synth_cells,21155
urmston_rtu,timed_endpoints,33233
urmston_rtu,wire_length_um,1.27814e+06
