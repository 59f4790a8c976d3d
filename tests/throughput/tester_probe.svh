// Box tests counted where the lanes' testers take them, for the own throughput run
// (tests/throughput/run.sh). Included into urmston_rtu_tb only with TESTER_PROBE defined;
// the sign-off bench does not reach inside the design and counts at the node ports.

  longint window_tests = 0;
  logic [LANES-1:0] tester_take;

  assign tester_take[0] = dut.u_lane00.u_box_tester.in_valid;
  assign tester_take[1] = dut.u_lane01.u_box_tester.in_valid;
  assign tester_take[2] = dut.u_lane02.u_box_tester.in_valid;
  assign tester_take[3] = dut.u_lane03.u_box_tester.in_valid;
  assign tester_take[4] = dut.u_lane04.u_box_tester.in_valid;
  assign tester_take[5] = dut.u_lane05.u_box_tester.in_valid;
  assign tester_take[6] = dut.u_lane06.u_box_tester.in_valid;
  assign tester_take[7] = dut.u_lane07.u_box_tester.in_valid;
  assign tester_take[8] = dut.u_lane08.u_box_tester.in_valid;
  assign tester_take[9] = dut.u_lane09.u_box_tester.in_valid;
  assign tester_take[10] = dut.u_lane10.u_box_tester.in_valid;
  assign tester_take[11] = dut.u_lane11.u_box_tester.in_valid;
  assign tester_take[12] = dut.u_lane12.u_box_tester.in_valid;
  assign tester_take[13] = dut.u_lane13.u_box_tester.in_valid;
  assign tester_take[14] = dut.u_lane14.u_box_tester.in_valid;
  assign tester_take[15] = dut.u_lane15.u_box_tester.in_valid;

  // called in the cycles of the throughput window
  task automatic count_tester_takes();
    window_tests += longint'($countones(tester_take));
  endtask

  // the testers' own count over the window, held to the target without tolerance
  task automatic check_tester_takes();
    real rate;
    rate = real'(window_tests) / real'(window_cycles);
    $display("FIGURE tester_box_tests_per_cycle %0.6f", rate);
    note($sformatf("%0d box tests taken by the testers in a window of %0d cycles (%0.6f a cycle)", window_tests, window_cycles, rate));
    if (window_tests < longint'(LANES / 2) * window_cycles)
      report($sformatf("testers took %0.6f box tests per cycle, below the target of %0d", rate, LANES / 2));
  endtask
