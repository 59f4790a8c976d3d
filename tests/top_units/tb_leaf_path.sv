// Result network and leaf writer testbench

module tb_leaf_path;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [15:0]   lane_valid;
  logic [15:0]   lane_final;
  logic [1023:0] lane_data;
  logic [15:0]   lane_taken;
  logic [1:0]    take_limit;
  logic [1:0]    route_count;
  logic [1:0]    record_valid;
  logic [129:0]  record;
  logic          leaf_out_valid;
  logic          leaf_out_ready;
  logic [63:0]   leaf_out_data;
  logic [1:0]    free_valid;
  logic [17:0]   free_id;
  logic          empty;

  rtu_result_network u_network (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_valid   (lane_valid),
    .lane_final   (lane_final),
    .lane_data    (lane_data),
    .lane_taken   (lane_taken),
    .take_limit   (take_limit),
    .route_count  (route_count),
    .record_valid (record_valid),
    .record       (record)
  );

  rtu_leaf_writer u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .record_valid   (record_valid),
    .record         (record),
    .route_count    (route_count),
    .take_limit     (take_limit),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_data  (leaf_out_data),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .empty          (empty)
  );

  always #0.5 clk = ~clk;

  // Traffic settings, changed by phase
  int offer_percent;
  int ready_percent;
  int final_percent;
  bit lanes_enabled;

  // Lane models
  logic [15:0] model_valid;
  logic [15:0] model_final;
  logic [63:0] model_data [0:15];
  int          lane_sequence [0:15];
  int          lane_wait [0:15];
  int          ray_next [0:15];

  // Scoreboard
  logic [63:0] expected_records [$];
  logic [8:0]  expected_frees [$];
  logic [15:0] model_batch;
  logic [15:0] pending_candidates;
  bit          pending_known;
  bit          in_reset_before = 1'b1;

  int errors = 0;
  int records_out = 0;
  int frees_seen = 0;
  int takes_two = 0;
  int takes_total = 0;
  int read_write_cycles = 0;
  int max_wait = 0;
  int cycle = 0;

  // Pack the lane outputs
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_valid[lane] = model_valid[lane];
      lane_final[lane] = model_final[lane];
      lane_data[64*lane +: 64] = model_data[lane];
    end
  end

  // Make the next record of a lane: ray ID, leaf reference, entry distance
  function automatic logic [64:0] make_record(input int lane);
    logic [63:0] data;
    logic        is_final;

    is_final = ($urandom_range(99) < final_percent);
    if (is_final) begin
      data = {9'(ray_next[lane]), 23'h7FFFFF, 31'd0, 1'($urandom_range(1))};
    end else begin
      data = {9'(ray_next[lane]), 1'b0, 4'(lane), 18'(lane_sequence[lane]), 32'($urandom)};
    end
    return {is_final, data};
  endfunction

  // Error helper
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Drive the lanes, the port and the checks on every rising edge
  always @(posedge clk) begin
    logic [15:0] taken_now;
    logic [15:0] candidates;
    logic [64:0] next_record;
    int          picked;
    int          lowest;

    cycle++;
    taken_now = lane_taken;

    if (!rst_n) begin
      pending_known <= 1'b0;
      model_batch <= '0;
      if (leaf_out_valid && in_reset_before) fail("leaf_out_valid high after the first reset edge");
    end else begin
      // Check the takes against the batch rule
      if (pending_known) begin
        if ((taken_now & ~pending_candidates) != '0) begin
          fail($sformatf("took %04h outside candidates %04h", taken_now, pending_candidates));
        end
        picked = $countones(taken_now);
        if (picked > 2) fail($sformatf("took %0d lanes in one cycle", picked));
        lowest = 0;
        for (int lane = 0; lane < 16; lane++) begin
          if (pending_candidates[lane] && lowest < picked && !taken_now[lane]) begin
            fail($sformatf("skipped lane %0d of candidates %04h, took %04h", lane, pending_candidates, taken_now));
          end
          if (pending_candidates[lane]) lowest++;
        end
        if (picked == 2) takes_two++;
        takes_total += picked;
        model_batch <= pending_candidates & ~taken_now;
      end

      // Record each taken record in lane order
      for (int lane = 0; lane < 16; lane++) begin
        if (taken_now[lane]) begin
          if (!model_valid[lane]) fail($sformatf("took lane %0d with no record", lane));
          expected_records.push_back(model_data[lane]);
          if (model_final[lane]) expected_frees.push_back(model_data[lane][63:55]);
          if (lane_wait[lane] > max_wait) max_wait = lane_wait[lane];
        end
      end

      // Form the candidates the network must pick from next
      candidates = (pending_known ? (pending_candidates & ~taken_now) : model_batch);
      if (candidates == '0) candidates = lane_valid & ~taken_now;
      pending_candidates <= candidates;
      pending_known <= 1'b1;

      // Check the leaf port
      if (leaf_out_valid && leaf_out_ready) begin
        if (expected_records.size() == 0) begin
          fail($sformatf("record %016h came out, none expected", leaf_out_data));
        end else begin
          logic [63:0] expected;
          expected = expected_records.pop_front();
          if (leaf_out_data != expected) fail($sformatf("record %016h, expected %016h", leaf_out_data, expected));
        end
        records_out++;
      end

      // Check the frees in the order records were taken
      for (int index = 0; index < 2; index++) begin
        if (free_valid[index]) begin
          if (expected_frees.size() == 0) begin
            fail("free reported, none expected");
          end else begin
            logic [8:0] expected_id;
            expected_id = expected_frees.pop_front();
            if (free_id[9*index +: 9] != expected_id) fail($sformatf("free of %0d, expected %0d", free_id[9*index +: 9], expected_id));
          end
          frees_seen++;
        end
      end

      // Count reads beside writes
      if ((u_writer.bank_read != '0) && (u_writer.bank_write != '0)) read_write_cycles++;
    end

    // Update the lane models as a lane would: next record after the cycle with leaf_taken
    for (int lane = 0; lane < 16; lane++) begin
      if (!rst_n) begin
        model_valid[lane] <= 1'b0;
        lane_wait[lane] <= 0;
      end else if (taken_now[lane]) begin
        if (lanes_enabled && $urandom_range(99) < offer_percent) begin
          next_record = make_record(lane);
          model_valid[lane] <= 1'b1;
          model_final[lane] <= next_record[64];
          model_data[lane] <= next_record[63:0];
          lane_sequence[lane]++;
          if (next_record[64]) ray_next[lane] = ray_next[lane] + 16;
        end else begin
          model_valid[lane] <= 1'b0;
        end
        lane_wait[lane] <= 0;
      end else if (!model_valid[lane] && lanes_enabled && $urandom_range(99) < offer_percent) begin
        next_record = make_record(lane);
        model_valid[lane] <= 1'b1;
        model_final[lane] <= next_record[64];
        model_data[lane] <= next_record[63:0];
        lane_sequence[lane]++;
        if (next_record[64]) ray_next[lane] = ray_next[lane] + 16;
        lane_wait[lane] <= 0;
      end else if (model_valid[lane]) begin
        lane_wait[lane] <= lane_wait[lane] + 1;
      end
    end

    // Drive the port
    leaf_out_ready <= ($urandom_range(99) < ready_percent);
    in_reset_before <= !rst_n;
  end

  // Never take a lane in the cycle after taking it
  logic [15:0] taken_before;
  always @(posedge clk) begin
    if (rst_n && (taken_before & lane_taken) != '0) fail($sformatf("lanes %04h taken twice in a row", taken_before & lane_taken));
    taken_before <= lane_taken;
  end

  // Run one traffic phase
  task automatic run_phase(input string name, input int cycles, input int offer, input int ready, input int final_share);
    int start_out;

    start_out = records_out;
    offer_percent = offer;
    ready_percent = ready;
    final_percent = final_share;
    lanes_enabled = 1'b1;
    max_wait = 0;
    repeat (cycles) @(posedge clk);
    $display("phase %-22s %6d records out, longest wait %0d cycles, backlog %0d", name,
             records_out - start_out, max_wait, expected_records.size());
  endtask

  // Stop the lanes and drain everything
  task automatic drain(input string name);
    int guard;

    lanes_enabled = 1'b0;
    ready_percent = 100;
    guard = 0;
    while ((expected_records.size() != 0 || model_valid != '0 || !empty) && guard < 4000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 4000) fail($sformatf("%s: drain did not finish, %0d records left", name, expected_records.size()));
    if (expected_frees.size() != 0) fail($sformatf("%s: %0d frees missing", name, expected_frees.size()));
    $display("drained after %-16s %0d cycles", name, guard);
  endtask

  initial begin
    int seed;
    int full_rate_cycles;
    int full_rate_out;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("leaf path testbench, seed %0d", seed);

    for (int lane = 0; lane < 16; lane++) begin
      lane_sequence[lane] = 0;
      ray_next[lane] = lane;
    end
    lanes_enabled = 1'b0;
    offer_percent = 0;
    ready_percent = 0;
    final_percent = 20;
    leaf_out_ready = 1'b0;
    taken_before = '0;

    // Reset
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Random traffic and random stalls
    run_phase("random stalls", 3000, 60, 50, 20);
    run_phase("rare drain", 2000, 80, 10, 20);
    drain("random stalls");

    // Full-rate drain under heavy traffic
    full_rate_out = records_out;
    run_phase("full-rate drain", 3000, 100, 100, 10);
    full_rate_cycles = 3000;
    if (records_out - full_rate_out < full_rate_cycles * 95 / 100) begin
      fail($sformatf("full-rate drain gave %0d records in %0d cycles", records_out - full_rate_out, full_rate_cycles));
    end
    if (max_wait > 40) fail($sformatf("a lane waited %0d cycles during full-rate drain", max_wait));
    drain("full-rate drain");

    // Fill the buffer with the port stalled at two records a cycle, then drain
    full_rate_out = takes_total;
    run_phase("stalled, filling", 200, 100, 0, 30);
    if (takes_total - full_rate_out < 390) fail($sformatf("took %0d records in 200 cycles with the port stalled", takes_total - full_rate_out));
    run_phase("stalled until full", 1300, 100, 0, 30);
    if (u_writer.fifo_count_q != 10'd512) fail($sformatf("buffer holds %0d entries after a long stall", u_writer.fifo_count_q));
    run_phase("drain while offering", 800, 100, 100, 30);
    drain("fill and drain");

    // Reset in mid-traffic, then take a record in the first cycle after it
    run_phase("before reset", 500, 90, 70, 20);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    expected_records.delete();
    expected_frees.delete();
    #0.1 rst_n = 1'b1;
    run_phase("after reset", 1500, 90, 70, 20);
    drain("reset in traffic");

    $display("%0d records, %0d frees, %0d double takes, %0d cycles with a read beside a write",
             records_out, frees_seen, takes_two, read_write_cycles);
    if (takes_two == 0) fail("never took two records in one cycle");
    if (read_write_cycles == 0) fail("never wrote beside a read");
    if (errors == 0) begin
      $display("PASS leaf path, seed %0d", seed);
    end else begin
      $display("FAIL leaf path, seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("FAIL leaf path: watchdog");
    $finish;
  end

endmodule
