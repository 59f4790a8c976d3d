// Tester busy cycles over the counters' window

  // Each tester is busy in the cycle of a child's entry plane and in that of its exit plane.
  logic [LANES-1:0] tester_busy;

  assign tester_busy[0] = dut.u_lane00.u_box_tester.in_valid | dut.u_lane00.u_box_tester.valid_exit;
  assign tester_busy[1] = dut.u_lane01.u_box_tester.in_valid | dut.u_lane01.u_box_tester.valid_exit;
  assign tester_busy[2] = dut.u_lane02.u_box_tester.in_valid | dut.u_lane02.u_box_tester.valid_exit;
  assign tester_busy[3] = dut.u_lane03.u_box_tester.in_valid | dut.u_lane03.u_box_tester.valid_exit;
  assign tester_busy[4] = dut.u_lane04.u_box_tester.in_valid | dut.u_lane04.u_box_tester.valid_exit;
  assign tester_busy[5] = dut.u_lane05.u_box_tester.in_valid | dut.u_lane05.u_box_tester.valid_exit;
  assign tester_busy[6] = dut.u_lane06.u_box_tester.in_valid | dut.u_lane06.u_box_tester.valid_exit;
  assign tester_busy[7] = dut.u_lane07.u_box_tester.in_valid | dut.u_lane07.u_box_tester.valid_exit;
  assign tester_busy[8] = dut.u_lane08.u_box_tester.in_valid | dut.u_lane08.u_box_tester.valid_exit;
  assign tester_busy[9] = dut.u_lane09.u_box_tester.in_valid | dut.u_lane09.u_box_tester.valid_exit;
  assign tester_busy[10] = dut.u_lane10.u_box_tester.in_valid | dut.u_lane10.u_box_tester.valid_exit;
  assign tester_busy[11] = dut.u_lane11.u_box_tester.in_valid | dut.u_lane11.u_box_tester.valid_exit;
  assign tester_busy[12] = dut.u_lane12.u_box_tester.in_valid | dut.u_lane12.u_box_tester.valid_exit;
  assign tester_busy[13] = dut.u_lane13.u_box_tester.in_valid | dut.u_lane13.u_box_tester.valid_exit;
  assign tester_busy[14] = dut.u_lane14.u_box_tester.in_valid | dut.u_lane14.u_box_tester.valid_exit;
  assign tester_busy[15] = dut.u_lane15.u_box_tester.in_valid | dut.u_lane15.u_box_tester.valid_exit;

  // Rebuild the counters from the tester cycles, the waiting condition, the lanes-full
  // condition and the command crossing. A transfer is taken in the clk cycle before the
  // acknowledge rises. Each edge is worked out one cycle late, once that rise shows, and
  // counts the tester cycle three cycles before it.
  localparam longint PROBE_CYCLES_TOP = (longint'(1) << PERF_CYCLE_WIDTH) - 1;

  int busy_history [4];
  logic waiting_history [4];
  logic full_history [4];
  logic window_history [4];
  int free_slots [LANES];
  logic probe_enable = 1'b0;
  logic probe_full_start = 1'b0;
  logic probe_started = 1'b0;
  longint probe_busy = 0;
  longint probe_cycles = 0;
  longint probe_snapshot_busy = 0;
  longint probe_snapshot_cycles = 0;
  longint window_counted = 0;
  longint window_missed = 0;
  int lanes_full_errors = 0;
  logic last_acknowledge = 1'b0;
  logic last_reset_n = 1'b0;
  logic last_enable = 1'b0;
  logic last_full_start = 1'b0;
  logic last_clear = 1'b0;
  logic last_snapshot = 1'b0;

  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      busy_history[stage] = 0;
      waiting_history[stage] = 1'b0;
      full_history[stage] = 1'b0;
      window_history[stage] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++)
      free_slots[lane] = RAY_SLOTS;
  end

  // Take the bench's port window of each edge after the bench has worked it out. The
  // window of an edge holds rays accepted before it whose lanes have not asked for their
  // roots by it, so those rays wait in the cycle that ends at that edge, which the
  // counters count three edges later.
  always @(negedge clk) begin
    for (int stage = 3; stage > 0; stage--)
      window_history[stage] = window_history[stage - 1];
    window_history[0] = throughput_window;
  end

  always @(posedge clk) begin
    logic transfer;
    logic started;
    logic count;
    logic lanes_full;
    logic counted;

    // the edge that ended the previous cycle
    transfer = dut.perf_acknowledge === 1'b1 && last_acknowledge === 1'b0;
    started = !probe_full_start || probe_started || full_history[3];
    count = probe_enable && started && waiting_history[3] && probe_cycles != PROBE_CYCLES_TOP;
    if (transfer && last_snapshot) begin
      probe_snapshot_busy = last_reset_n ? probe_busy : 0;
      probe_snapshot_cycles = last_reset_n ? probe_cycles : 0;
    end
    if (!last_reset_n || (transfer && last_clear)) begin
      probe_busy = 0;
      probe_cycles = 0;
    end else if (count) begin
      probe_busy += longint'(busy_history[3]);
      probe_cycles++;
    end
    if (!last_reset_n || !probe_enable || (transfer && last_clear))
      probe_started = 1'b0;
    else if (full_history[3])
      probe_started = 1'b1;
    if (!last_reset_n) begin
      probe_enable = 1'b0;
      probe_full_start = 1'b0;
    end else if (transfer) begin
      probe_enable = last_enable;
      probe_full_start = last_full_start;
    end

    // every cycle of the bench's window must be one that the counters themselves count
    counted = dut.u_perf_counters.count === 1'b1 && !(dut.u_perf_counters.apply === 1'b1 && dut.perf_clear === 1'b1);
    if (window_history[2]) begin
      if (counted) begin
        window_counted++;
      end else begin
        window_missed++;
        if (window_missed <= 4)
          report($sformatf("a cycle of the bench's port window is not counted (model: enable %b, started %b, waiting %b)",
                           probe_enable, started, waiting_history[2]));
      end
    end

    // Every slot of every lane holds a ray or has been granted one, from the free slots that
    // the lanes report and the grants into them.
    lanes_full = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lanes_full &= free_slots[lane] == 0;
    if (dut.reset_spine_n_q === 1'b1 && dut.lanes_full !== lanes_full) begin
      lanes_full_errors++;
      if (lanes_full_errors <= 4)
        report($sformatf("lanes_full %b with %0d free slots", dut.lanes_full, free_slots.sum()));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.reset_spine_n_q !== 1'b1)
        free_slots[lane] = RAY_SLOTS;
      else
        free_slots[lane] += int'(dut.slot_free[lane]) - int'(dut.u_refill_path.grant[lane]);
    end

    // this cycle, for the next edge
    for (int stage = 3; stage > 0; stage--) begin
      busy_history[stage] = busy_history[stage - 1];
      waiting_history[stage] = waiting_history[stage - 1];
      full_history[stage] = full_history[stage - 1];
    end
    busy_history[0] = $countones(tester_busy);
    waiting_history[0] = dut.rays_waiting === 1'b1;
    full_history[0] = lanes_full;
    last_acknowledge = dut.perf_acknowledge;
    last_reset_n = dut.reset_spine_n_q === 1'b1;
    last_enable = dut.perf_enable === 1'b1;
    last_full_start = dut.perf_full_start === 1'b1;
    last_clear = dut.perf_clear === 1'b1;
    last_snapshot = dut.perf_snapshot === 1'b1;
  end

  // the counters against the testers, and the testers against the target, both exactly
  task automatic check_tester_busy(input counts_t counts);
    real rate;
    rate = probe_snapshot_cycles > 0 ? real'(probe_snapshot_busy) / (2.0 * real'(probe_snapshot_cycles)) : 0.0;
    $display("FIGURE tester_box_tests_per_cycle %0.6f", rate);
    note($sformatf("testers busy in %0d lane cycles over the counters' window of %0d cycles (%0.6f box tests a cycle)",
                   probe_snapshot_busy, probe_snapshot_cycles, rate));
    if (counts.busy != probe_snapshot_busy || counts.cycles != probe_snapshot_cycles)
      report($sformatf("counters read PERF_BUSY %0d and PERF_CYCLES %0d, the testers were busy %0d in %0d cycles",
                       counts.busy, counts.cycles, probe_snapshot_busy, probe_snapshot_cycles));
    if (probe_snapshot_cycles == 0 || probe_snapshot_busy < longint'(LANES) * probe_snapshot_cycles)
      report($sformatf("testers took %0.6f box tests per cycle, below the target of %0d", rate, LANES / 2));
    note($sformatf("%0d of %0d cycles of the bench's port window counted", window_counted, window_counted + window_missed));
    if (window_missed > 0 || window_counted != window_cycles)
      report($sformatf("the counters left out %0d cycles of the bench's port window", window_cycles - window_counted));
  endtask
