// Lane unit testbench

`timescale 1ns / 1ps

module rtu_lane_tb;
  import rtu_pkg::*;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_RECORDS = 65536;
  localparam int NODE_LATENCY = 10;
  localparam int RESET_CYCLES = 6;

  // case data
  logic [127:0] nodes [MAX_BEATS];
  logic [255:0] rays [MAX_RAYS];
  logic [63:0]  expect_records [MAX_RECORDS];
  logic [63:0]  index [MAX_RAYS];
  logic [31:0]  params [6];

  string       case_dir;
  int          seed;
  int          stress;
  longint      max_cycles;
  longint      reset_at;
  int          ray_count;
  int          record_count;
  int          beat_count;
  int          test_count;
  logic [31:0] root;
  logic [31:0] node_base;

  // lane ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic         refill_valid;
  logic [1:0]   refill_beat;
  logic [8:0]   refill_ray_id;
  logic [63:0]  refill_data;
  logic         slot_free;
  logic         leaf_valid;
  logic         leaf_final;
  logic [63:0]  leaf_data;
  logic         leaf_taken;
  logic         node_req_valid;
  logic [31:0]  node_req_addr;
  logic [2:0]   node_req_tag;
  logic         node_req_ready;
  logic         node_rsp_valid;
  logic [127:0] node_rsp_data;
  logic [2:0]   node_rsp_tag;
  logic         node_rsp_ready;

  rtu_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .refill_valid   (refill_valid),
    .refill_beat    (refill_beat),
    .refill_ray_id  (refill_ray_id),
    .refill_data    (refill_data),
    .slot_free      (slot_free),
    .leaf_valid     (leaf_valid),
    .leaf_final     (leaf_final),
    .leaf_data      (leaf_data),
    .leaf_taken     (leaf_taken),
    .cfg_root       (root),
    .cfg_node_base  (node_base),
    .node_req_valid (node_req_valid),
    .node_req_addr  (node_req_addr),
    .node_req_tag   (node_req_tag),
    .node_req_ready (node_req_ready),
    .node_rsp_valid (node_rsp_valid),
    .node_rsp_data  (node_rsp_data),
    .node_rsp_tag   (node_rsp_tag),
    .node_rsp_ready (node_rsp_ready)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  longint cycle;
  int     errors;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  // ray bookkeeping
  int     next_ray;
  int     free_slots;
  longint free_at [$];
  int     refill_delay;
  int     sending_beat;
  int     sending_ray;
  int     id_ray [512];
  bit     id_busy [512];
  int     ray_position [MAX_RAYS];
  int     rays_done;
  int     records_seen;
  longint first_send_cycle;
  longint last_send_cycle;
  int     tests_at_first_send;
  int     tests_at_last_send;

  // node cache model
  typedef struct {
    logic [31:0] address;
    logic [2:0]  tag;
    longint      ready_at;
  } request_t;

  request_t    pending [$];
  bit          tag_busy [8];
  bit          streaming;
  int          stream_beat;
  int          stream_count;
  logic [31:0] stream_index;
  logic [2:0]  stream_tag;
  logic        rsp_child;
  int          child_beats;
  int          requests;
  int          busy_cycles;

  // tester activity and node loop figures
  logic   tester_busy;
  logic   tester_busy_q;
  longint first_test_cycle;
  int     starved_cycles;
  longint last_request [8];
  longint loop_min;
  longint loop_sum;
  int     loop_count;
  int     dispatches;
  int     deferred;
  int     drops_seven;
  int     drops_eight;
  int     double_drops;
  int     restarts;
  int     pop_retries;
  int     reset_count;

  assign tester_busy = u_lane.test_valid;

  // send rays into free slots
  task automatic drive_refill();
    if (sending_beat > 0) begin
      refill_valid <= 1'b1;
      refill_beat <= 2'(sending_beat);
      refill_ray_id <= 9'(sending_ray % 512);
      refill_data <= rays[sending_ray][64 * sending_beat +: 64];
      sending_beat = (sending_beat == 3) ? 0 : sending_beat + 1;
      return;
    end
    refill_valid <= 1'b0;
    if ((free_slots == 0) || (next_ray >= ray_count) || id_busy[next_ray % 512]) begin
      return;
    end
    if ((free_at.size() > 0) && (free_at[0] + longint'(refill_delay) > cycle)) begin
      return;
    end
    if (free_at.size() > 0) begin
      void'(free_at.pop_front());
    end
    if (stress != 0 && !chance(stress > 1 ? 40 : 70)) begin
      return;
    end
    if (next_ray == 0) begin
      first_send_cycle = cycle;
      tests_at_first_send = child_beats;
    end
    sending_ray = next_ray;
    id_busy[next_ray % 512] = 1'b1;
    id_ray[next_ray % 512] = next_ray;
    refill_valid <= 1'b1;
    refill_beat <= 2'd0;
    refill_ray_id <= 9'(next_ray % 512);
    refill_data <= rays[next_ray][63:0];
    sending_beat = 1;
    free_slots--;
    next_ray++;
    if (next_ray == ray_count) begin
      last_send_cycle = cycle;
      tests_at_last_send = child_beats;
    end
  endtask

  // take node requests
  task automatic take_request();
    request_t    request;
    logic [31:0] offset;
    if (!(node_req_valid && node_req_ready)) begin
      return;
    end
    offset = node_req_addr - node_base;
    if (offset >= 32'(beat_count)) begin
      fail($sformatf("cycle %0d: node address %08x outside node memory", cycle, node_req_addr));
      return;
    end
    if (tag_busy[node_req_tag]) begin
      fail($sformatf("cycle %0d: second outstanding request of slot %0d", cycle, node_req_tag));
    end
    tag_busy[node_req_tag] = 1'b1;
    request.address = node_req_addr;
    request.tag = node_req_tag;
    request.ready_at = cycle + NODE_LATENCY - 1;
    if (stress != 0) begin
      request.ready_at += longint'($urandom % (stress > 1 ? 60 : 24));
    end
    pending.push_back(request);
    requests++;
  endtask

  // answer requests after the node latency, one node at a time
  task automatic drive_response();
    int pick;
    if (node_rsp_valid && node_rsp_ready && rsp_child) begin
      child_beats++;
    end
    if (node_rsp_valid && !node_rsp_ready) begin
      return;
    end
    node_rsp_valid <= 1'b0;

    // continue the node on the port
    if (streaming) begin
      if (stress != 0 && chance(stress > 1 ? 40 : 15)) begin
        return;
      end
      node_rsp_valid <= 1'b1;
      node_rsp_tag <= stream_tag;
      node_rsp_data <= nodes[stream_index + 32'(stream_beat)];
      rsp_child <= 1'b1;
      stream_beat++;
      if (stream_beat > stream_count) begin
        streaming = 1'b0;
        tag_busy[stream_tag] = 1'b0;
      end
      return;
    end

    // start the oldest ready node, or any ready one under stress
    pick = -1;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].ready_at <= cycle) begin
        if (pick < 0 || (stress != 0 && chance(40))) begin
          pick = i;
        end
        if (stress == 0) begin
          break;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    stream_index = pending[pick].address - node_base;
    stream_tag = pending[pick].tag;
    stream_count = int'(nodes[stream_index][121:120]) + 1;
    pending.delete(pick);
    node_rsp_valid <= 1'b1;
    node_rsp_tag <= stream_tag;
    node_rsp_data <= nodes[stream_index];
    rsp_child <= 1'b0;
    stream_beat = 1;
    streaming = 1'b1;
  endtask

  // take a record at most every other cycle and check it in order
  task automatic take_record();
    int          ray;
    int          first;
    int          count;
    logic [63:0] expected;
    leaf_taken <= 1'b0;
    if (!leaf_valid || leaf_taken) begin
      return;
    end
    if (stress != 0 && !chance(stress > 1 ? 25 : 50)) begin
      return;
    end
    leaf_taken <= 1'b1;
    records_seen++;
    if (!id_busy[leaf_data[63:55]]) begin
      fail($sformatf("cycle %0d: record %016x for a ray that is not in the lane", cycle, leaf_data));
      return;
    end
    ray = id_ray[leaf_data[63:55]];
    first = int'(index[ray][63:32]);
    count = int'(index[ray][31:16]);
    if (ray_position[ray] >= count) begin
      fail($sformatf("cycle %0d: ray %0d gives more than %0d records", cycle, ray, count));
      return;
    end
    expected = expect_records[first + ray_position[ray]];
    if (leaf_data !== expected) begin
      fail($sformatf("cycle %0d: ray %0d record %0d is %016x, expected %016x", cycle, ray, ray_position[ray],
             leaf_data, expected));
    end
    if (leaf_final !== 1'(ray_position[ray] == count - 1)) begin
      fail($sformatf("cycle %0d: ray %0d record %0d has leaf_final %0d", cycle, ray, ray_position[ray], leaf_final));
    end
    ray_position[ray]++;
    if (leaf_final) begin
      id_busy[leaf_data[63:55]] = 1'b0;
      rays_done++;
    end
  endtask

  // start the case from its first ray, as after a reset of the block
  task automatic clear_state();
    next_ray = 0;
    free_slots = RAY_SLOTS;
    free_at.delete();
    sending_beat = 0;
    rays_done = 0;
    records_seen = 0;
    child_beats = 0;
    requests = 0;
    busy_cycles = 0;
    first_test_cycle = -1;
    starved_cycles = 0;
    loop_sum = 0;
    loop_count = 0;
    loop_min = 0;
    dispatches = 0;
    deferred = 0;
    drops_seven = 0;
    drops_eight = 0;
    double_drops = 0;
    restarts = 0;
    pop_retries = 0;
    for (int i = 0; i < 8; i++) begin
      last_request[i] = -1;
    end
    streaming = 1'b0;
    pending.delete();
    for (int i = 0; i < 512; i++) begin
      id_busy[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      tag_busy[i] = 1'b0;
    end
    for (int i = 0; i < ray_count; i++) begin
      ray_position[i] = 0;
    end
    refill_valid <= 1'b0;
    node_rsp_valid <= 1'b0;
    rsp_child <= 1'b0;
    leaf_taken <= 1'b0;
    node_req_ready <= 1'b0;
  endtask

  // drive the lane each cycle
  always @(posedge clk) begin
    cycle++;

    // drive the first beat in the first cycle out of reset
    if (reset_count > 0) begin
      reset_count--;
      if (reset_count == 0) begin
        rst_n <= 1'b1;
      end
    end
    if (reset_count == 0) begin
      if (slot_free) begin
        free_slots++;
        free_at.push_back(cycle);
      end
      if (tester_busy) begin
        busy_cycles++;
        if (first_test_cycle < 0) begin
          first_test_cycle = cycle;
        end
      end
      if (first_test_cycle >= 0 && next_ray < ray_count && !tester_busy && !tester_busy_q) begin
        starved_cycles++;
      end
      tester_busy_q <= tester_busy;
      take_record();
      take_request();
      drive_response();
      drive_refill();
      node_req_ready <= (stress == 0) || chance(stress > 1 ? 35 : 80);

      // reset in mid-traffic, then run the case again from the first ray
      if (reset_at != 0 && cycle == reset_at) begin
        $display("cycle %0d: reset with %0d rays done, %0d requests pending", cycle, rays_done, pending.size());
        rst_n <= 1'b0;
        reset_count = RESET_CYCLES;
        clear_state();
      end
    end
  end

  // measure the node loop and count the rarer paths
  always @(posedge clk) begin
    if (rst_n) begin
      if (node_req_valid && node_req_ready) begin
        if (last_request[node_req_tag] >= 0) begin
          loop_min = (loop_count == 0 || cycle - last_request[node_req_tag] < loop_min)
                     ? cycle - last_request[node_req_tag] : loop_min;
          loop_sum += cycle - last_request[node_req_tag];
          loop_count++;
        end
        last_request[node_req_tag] = cycle;
      end
      if (u_lane.slot_free) begin
        for (int i = 0; i < 8; i++) begin
          last_request[i] = -1;
        end
      end
      if (u_lane.dispatch_valid) begin
        dispatches++;
      end
      if (u_lane.u_sort.finished && u_lane.u_sort.nearest_internal && !u_lane.request_space) begin
        deferred++;
      end
      if (u_lane.u_stack.drop_low && u_lane.push_limit_seven) begin
        drops_seven++;
      end
      if (u_lane.u_stack.drop_low && !u_lane.push_limit_seven) begin
        drops_eight++;
      end
      if (u_lane.u_stack.drop_high) begin
        double_drops++;
      end
      if (u_lane.pop_restart) begin
        restarts++;
      end
      if (u_lane.u_pop.stage_valid_q && !(u_lane.pop_leaf || u_lane.pop_internal || u_lane.pop_restart
                                          || u_lane.pop_final)) begin
        pop_retries++;
      end
    end
  end

  // check that nothing leaves the lane after the first reset edge
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      if (leaf_valid !== 1'b0 || node_req_valid !== 1'b0 || node_rsp_ready !== 1'b0 || slot_free !== 1'b0) begin
        fail($sformatf("cycle %0d: a port is active in reset", cycle));
      end
    end
  end

  // run
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stress=%d", stress)) begin
      stress = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 4000000;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("refill_delay=%d", refill_delay)) begin
      refill_delay = 0;
    end
    void'($urandom(seed));

    $readmemh({case_dir, "/params.hex"}, params);
    root = params[0];
    node_base = params[1];
    ray_count = int'(params[2]);
    record_count = int'(params[3]);
    beat_count = int'(params[4]);
    test_count = int'(params[5]);
    $readmemh({case_dir, "/nodes.hex"}, nodes, 0, beat_count - 1);
    $readmemh({case_dir, "/rays.hex"}, rays, 0, ray_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_records, 0, record_count - 1);
    $readmemh({case_dir, "/index.hex"}, index, 0, ray_count - 1);
    $display("case %s: %0d rays, %0d records, %0d node beats, %0d box tests; %0d slots, stress %0d, seed %0d, refill delay %0d",
             case_dir, ray_count, record_count, beat_count, test_count, RAY_SLOTS, stress, seed, refill_delay);

    errors = 0;
    cycle = 0;
    clear_state();
    rst_n = 1'b0;
    reset_count = RESET_CYCLES;

    while (rays_done < ray_count && cycle < max_cycles && errors < 10) begin
      @(posedge clk);
      if (cycle % 100000 == 0) begin
        $display("cycle %0d: %0d of %0d rays done, %0d records", cycle, rays_done, ray_count, records_seen);
      end
    end
    repeat (20) @(posedge clk);

    // totals
    if (rays_done != ray_count) begin
      fail($sformatf("%0d of %0d rays finished in %0d cycles", rays_done, ray_count, cycle));
    end
    if (records_seen != record_count) begin
      fail($sformatf("%0d records taken, expected %0d", records_seen, record_count));
    end
    if (child_beats != test_count) begin
      fail($sformatf("%0d box tests, expected %0d", child_beats, test_count));
    end
    if (leaf_valid || node_req_valid || pending.size() != 0 || streaming) begin
      fail($sformatf("lane not idle at the end"));
    end
    $display("%0d rays, %0d records, %0d node requests, %0d box tests in %0d cycles",
             rays_done, records_seen, requests, child_beats, cycle);
    if (loop_count > 0) begin
      $display("request to next request of one slot: shortest %0d cycles, mean %0.1f",
               loop_min, real'(loop_sum) / real'(loop_count));
    end
    $display("nearest fetched at once %0d, through the stack %0d; drops %0d (with a fetch) %0d (without), %0d doubles; restarts %0d; pop retries %0d",
             dispatches, deferred, drops_seven, drops_eight, double_drops, restarts, pop_retries);
    $display("tester busy %0.1f%% of cycles; %0d cycles without a test in the last two while rays waited",
             100.0 * real'(busy_cycles) / real'(cycle), starved_cycles);
    if (last_send_cycle > first_send_cycle) begin
      $display("box tests per cycle while rays wait: %0.4f (lane), %0.3f (16 lanes), over %0d cycles",
               real'(tests_at_last_send - tests_at_first_send) / real'(last_send_cycle - first_send_cycle),
               16.0 * real'(tests_at_last_send - tests_at_first_send) / real'(last_send_cycle - first_send_cycle),
               last_send_cycle - first_send_cycle);
    end
    if (errors == 0) begin
      $display("PASS %s", case_dir);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors", case_dir, errors);
    end
  end

endmodule
