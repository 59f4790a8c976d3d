// Refill path unit testbench

module rtu_refill_path_tb;
  import rtu_pkg::*;
  import rtu_refill_pkg::*;

  localparam int CHECK_WIDTH = 16;
  localparam int POOL_CHECK_LIMIT = 200;

  // clock
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // device ports
  logic          rst_n;
  logic          cfg_ready;
  logic [9:0]    watermark_high;
  logic          ray_in_valid;
  logic          ray_in_ready;
  logic [255:0]  ray_in_data;
  logic [1:0]    free_valid;
  logic [17:0]   free_id;
  logic [9:0]    occupancy;
  logic [15:0]   slot_free;
  logic [15:0]   refill_valid;
  logic [31:0]   refill_beat;
  logic [143:0]  refill_ray_id;
  logic [1023:0] refill_data;
  logic          rays_waiting;
  logic          lanes_full;

  rtu_refill_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_ready      (cfg_ready),
    .watermark_high (watermark_high),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .occupancy      (occupancy),
    .slot_free      (slot_free),
    .refill_valid   (refill_valid),
    .refill_beat    (refill_beat),
    .refill_ray_id  (refill_ray_id),
    .refill_data    (refill_data),
    .rays_waiting   (rays_waiting),
    .lanes_full     (lanes_full)
  );

  // butterfly alone, for the routing check
  logic [STAGES*PAIRS-1:0]   check_crossed;
  logic [15:0]               check_in_valid;
  logic [16*CHECK_WIDTH-1:0] check_in_data;
  logic [15:0]               check_out_valid;
  logic [16*CHECK_WIDTH-1:0] check_out_data;

  rtu_refill_butterfly #(
    .WIDTH (CHECK_WIDTH)
  ) u_butterfly (
    .crossed   (check_crossed),
    .in_valid  (check_in_valid),
    .in_data   (check_in_data),
    .out_valid (check_out_valid),
    .out_data  (check_out_data)
  );

  // network alone, for the ordering check
  logic [3:0]    net_valid;
  logic [15:0]   net_rank;
  logic [STAGES*PAIRS-1:0] net_crossed;
  logic [7:0]    net_beat;
  logic [35:0]   net_ray_id;
  logic [255:0]  net_data;
  logic [15:0]   net_refill_valid;
  logic [31:0]   net_refill_beat;
  logic [143:0]  net_refill_ray_id;
  logic [1023:0] net_refill_data;

  rtu_refill_network u_network (
    .send_rank     (net_rank),
    .crossed       (net_crossed),
    .send_beat     (net_beat),
    .send_ray_id   (net_ray_id),
    .send_data     (net_data),
    .refill_valid  (net_refill_valid),
    .refill_beat   (net_refill_beat),
    .refill_ray_id (net_refill_ray_id),
    .refill_data   (net_refill_data)
  );

  // random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % unsigned'(limit));
  endfunction

  function automatic logic [255:0] random_ray();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = next_random();
    end
    return value;
  endfunction

  // controls, applied at the start of the next cycle
  bit          reset_request;
  bit          configured_request;
  logic [9:0]  watermark_request;

  // bench state
  int cycle;
  int errors;
  bit in_reset;

  // producer
  int                producer_rate;
  int                offer_limit;
  bit                ray_taken;
  int                accepted_total;
  int                sequence_next;
  logic [255:0]      ray_by_sequence [int];
  int                delivered_next;
  int                ready_cycles;
  int                stalled_cycles;

  // pool model
  bit                entry_occupied [POOL_ENTRIES];
  int                occupancy_model;
  int                free_due_time [$];
  int                free_due_entry [$];
  logic [9:0]        watermark_seen;

  // lane models
  bit                slot_used [LANES][RAY_SLOTS];
  int                slot_done [LANES][RAY_SLOTS];
  int                slot_entry [LANES][RAY_SLOTS];
  int                pulses_owed [LANES];
  int                pulse_cycle [LANES][$];
  bit                pulse_lone [LANES][$];
  bit                receive_lone [LANES];
  int                receive_beat [LANES];
  int                receive_sequence [LANES];
  int                receive_pulse [LANES];
  int                initial_credit [LANES];
  int                count_model [LANES];
  bit                eligible_before [LANES];
  int                free_before;
  int                staged_before;
  bit                hold_slots;
  int                unsent_before;
  int                sequence_before;
  int                hold_mode;
  logic [15:0]       quick_lanes;

  // grant order model
  bit                marked [LANES];
  logic [15:0]       leading_before;
  logic [15:0]       trailing_before;
  logic [15:0]       expected_before;
  logic [15:0]       granted_seen;

  // wait bound model
  localparam int WAIT_LIMIT = 15;
  bit                wait_open [LANES];
  int                wait_first [LANES];
  int                wait_others [LANES];
  int                wait_by_lane [LANES][LANES];
  bit                wait_repeated [LANES];
  int                wait_worst;
  int                wait_closed;

  // results
  int                beats_total;
  int                rays_delivered;
  int                rays_dropped;
  int                latency_worst;
  int                latency_histogram [0:1023];
  int                bound_watches;
  int                bound_qualified;
  int                bound_worst;
  int                burst_worst;
  int                last_fill_cycle [LANES];
  int                error_limit;

  // Count a failure and stop after too many
  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > error_limit) begin
      $display("FAIL too many errors");
      $finish;
    end
  endtask

  // Set every switch from the mask by the expand rule
  function automatic logic [STAGES*PAIRS-1:0] switches_for(logic [15:0] mask);
    logic [STAGES*PAIRS-1:0] settings;

    for (int stage = 0; stage < STAGES; stage++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic [4:0] below;

        below = '0;
        for (int lane = 0; lane < pair_block_start(stage, pair); lane++) begin
          below = below + 5'(mask[lane]);
        end
        settings[PAIRS*stage + pair] = expand_crossed(below, stage, pair);
      end
    end
    return settings;
  endfunction

  // Prove every order-preserving expand on the butterfly alone
  task automatic check_butterfly();
    int small_masks;
    int checked_masks;
    int failures;

    small_masks = 0;
    checked_masks = 0;
    failures = 0;
    for (int mask = 0; mask < 65536; mask++) begin
      int elements;
      int rank;

      elements = 0;
      check_crossed = switches_for(16'(mask));
      check_in_valid = '0;
      check_in_data = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (mask[lane]) begin
          check_in_valid[elements] = 1'b1;
          check_in_data[CHECK_WIDTH*elements +: CHECK_WIDTH] = 16'(lane + 256 * elements);
          elements++;
        end
      end
      #1;

      rank = 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (check_out_valid[lane] != mask[lane]) begin
          failures++;
        end
        if (mask[lane]) begin
          if (check_out_data[CHECK_WIDTH*lane +: CHECK_WIDTH] != 16'(lane + 256 * rank)) begin
            failures++;
          end
          rank++;
        end
      end
      checked_masks++;
      if (elements <= SEND_POSITIONS) begin
        small_masks++;
      end
    end

    $display("routing: %0d masks checked on the butterfly, %0d of them with at most %0d rays, %0d failures",
             checked_masks, small_masks, SEND_POSITIONS, failures);
    if (failures != 0) begin
      fail("butterfly routing");
    end
  endtask

  // Check the network with every assignment of up to four lanes to the send positions
  task automatic check_network();
    int cases;
    int failures;

    cases = 0;
    failures = 0;
    for (int mask = 0; mask < 65536; mask++) begin
      int lanes [4];
      int elements;

      elements = 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (mask[lane]) begin
          if (elements < 4) begin
            lanes[elements] = lane;
          end
          elements++;
        end
      end
      if (elements <= SEND_POSITIONS) begin
        for (int order = 0; order < 24; order++) begin
          int position_of [4];
          int remaining [4];
          int pick;
          int left;
          logic [74:0] expected [4];

          // Decode the order number into a permutation of the positions
          for (int index = 0; index < 4; index++) begin
            remaining[index] = index;
          end
          pick = order;
          left = 4;
          for (int index = 0; index < 4; index++) begin
            position_of[index] = remaining[pick % left];
            for (int shift = pick % left; shift < left - 1; shift++) begin
              remaining[shift] = remaining[shift + 1];
            end
            pick = pick / left;
            left--;
          end

          // Drive the positions
          net_valid = '0;
          net_rank = '0;
          net_crossed = switches_for(16'(mask));
          net_beat = '0;
          net_ray_id = '0;
          net_data = '0;
          for (int index = 0; index < elements; index++) begin
            int position;

            position = position_of[index];
            expected[index] = {2'(random_below(4)), 9'(random_below(512)), 32'(next_random()), 32'(next_random())};
            net_valid[position] = 1'b1;
            net_rank[4*position + index] = 1'b1;
            {net_beat[2*position +: 2], net_ray_id[9*position +: 9], net_data[64*position +: 64]} = expected[index];
          end
          #1;

          // Check each lane's beat
          if (net_refill_valid != 16'(mask)) begin
            failures++;
          end
          for (int index = 0; index < elements; index++) begin
            int lane;

            lane = lanes[index];
            if ({net_refill_beat[2*lane +: 2], net_refill_ray_id[9*lane +: 9], net_refill_data[64*lane +: 64]} != expected[index]) begin
              failures++;
            end
          end
          cases++;
        end
      end
    end

    $display("routing: %0d position assignments checked on the network, %0d failures", cases, failures);
    if (failures != 0) begin
      fail("network ordering");
    end
  endtask

  // Clear the models for a reset of the block and its lanes
  task automatic clear_models();
    rays_dropped += ray_by_sequence.size();
    ray_by_sequence.delete();
    sequence_next = 0;
    delivered_next = 0;
    occupancy_model = 0;
    free_due_time.delete();
    free_due_entry.delete();
    for (int entry = 0; entry < POOL_ENTRIES; entry++) begin
      entry_occupied[entry] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        slot_used[lane][slot] = 1'b0;
      end
      pulses_owed[lane] = 0;
      pulse_cycle[lane].delete();
      pulse_lone[lane].delete();
      receive_beat[lane] = 0;
      initial_credit[lane] = RAY_SLOTS;
      count_model[lane] = RAY_SLOTS;
      eligible_before[lane] = 1'b0;
      marked[lane] = 1'b0;
      wait_open[lane] = 1'b0;
    end
    leading_before = '0;
    trailing_before = '0;
    expected_before = '0;
  endtask

  // List the lanes of a mask
  function automatic string lane_list(logic [15:0] lanes);
    string text;

    if (lanes == '0) begin
      return "none";
    end
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        text = (text == "") ? $sformatf("%0d", lane) : $sformatf("%s %0d", text, lane);
      end
    end
    return text;
  endfunction

  // Pick how long a lane keeps a ray
  function automatic int hold_time(int lane);
    int choice;

    choice = random_below(100);
    if (hold_mode == 1) begin
      return 1 + random_below(6);
    end
    if (hold_mode == 2) begin
      return 1000;
    end
    if (hold_mode == 3) begin
      return quick_lanes[lane] ? 1 : 1000;
    end
    if (choice < 30) begin
      return 1 + random_below(8);
    end
    if (choice < 80) begin
      return 8 + random_below(52);
    end
    return 60 + random_below(240);
  endfunction

  // Finish one held ray of a lane now
  task automatic finish_one(int lane);
    for (int slot = 0; slot < RAY_SLOTS; slot++) begin
      if (slot_used[lane][slot]) begin
        slot_done[lane][slot] = cycle;
        return;
      end
    end
  endtask

  function automatic int lane_rays(int lane);
    int rays;

    rays = 0;
    for (int slot = 0; slot < RAY_SLOTS; slot++) begin
      rays += int'(slot_used[lane][slot]);
    end
    return rays;
  endfunction

  function automatic bit all_lanes_full();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_rays(lane) != RAY_SLOTS || pulses_owed[lane] != 0 || count_model[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Drive the inputs for this cycle
  task automatic drive_inputs();
    // Apply the controls
    rst_n = ~reset_request;
    in_reset = reset_request;
    cfg_ready = configured_request;
    watermark_high = watermark_request;

    // Release finished rays as slot_free pulses, one a lane a cycle
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        if (slot_used[lane][slot] && !hold_slots && slot_done[lane][slot] <= cycle) begin
          slot_used[lane][slot] = 1'b0;
          pulses_owed[lane]++;
          free_due_time.push_back(cycle + 1 + random_below(20));
          free_due_entry.push_back(slot_entry[lane][slot]);
        end
      end
    end
    slot_free = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pulses_owed[lane] != 0 && !in_reset) begin
        slot_free[lane] = 1'b1;
        pulses_owed[lane]--;
        pulse_cycle[lane].push_back(cycle);
      end
    end

    // Free up to two pool entries whose final records are due
    free_valid = '0;
    free_id = '0;
    for (int index = 0; index < free_due_time.size() && free_valid != 2'b11 && !in_reset; index++) begin
      if (free_due_time[index] <= cycle) begin
        if (!free_valid[0]) begin
          free_valid[0] = 1'b1;
          free_id[8:0] = 9'(free_due_entry[index]);
        end else begin
          free_valid[1] = 1'b1;
          free_id[17:9] = 9'(free_due_entry[index]);
        end
        free_due_time.delete(index);
        free_due_entry.delete(index);
        index--;
      end
    end

    // Offer a ray, holding it until it is taken
    if (ray_taken) begin
      ray_in_valid = 1'b0;
      ray_taken = 1'b0;
    end
    if (!ray_in_valid && offer_limit != 0 && random_below(100) < producer_rate) begin
      ray_in_valid = 1'b1;
      ray_in_data = random_ray();
      if (offer_limit > 0) begin
        offer_limit--;
      end
    end
  endtask

  // Check the outputs of this cycle and update the models
  task automatic observe_outputs();
    int granted_lanes [$];
    bit eligible_now [LANES];

    // Check that nothing moves in reset
    if (in_reset) begin
      if (ray_in_ready) begin
        fail("ray_in_ready in reset");
      end
      if (refill_valid != '0) begin
        fail("refill_valid in reset");
      end
      watermark_seen = watermark_high;
      return;
    end

    // Check that no control output is unknown out of reset
    if ($isunknown(ray_in_ready) || $isunknown(refill_valid) || $isunknown(occupancy)) begin
      fail("unknown control output");
    end

    // Check the ray port
    if (occupancy != 10'(occupancy_model)) begin
      fail($sformatf("occupancy %0d, model %0d", occupancy, occupancy_model));
    end
    if (ray_in_ready) begin
      if (!cfg_ready) begin
        fail("ray_in_ready before configuration");
      end
      if (occupancy_model >= int'(watermark_seen)) begin
        fail("ray_in_ready at the high watermark");
      end
      if (entry_occupied[sequence_next % POOL_ENTRIES]) begin
        fail("ray_in_ready with the fill entry occupied");
      end
      ready_cycles++;
    end

    // Watch for a stuck port
    if (rst_n && cfg_ready && ray_in_valid && !ray_in_ready
        && occupancy_model < int'(watermark_seen) && !entry_occupied[sequence_next % POOL_ENTRIES]) begin
      stalled_cycles++;
      if (stalled_cycles > POOL_CHECK_LIMIT) begin
        fail("ray port stalled with room in the pool");
        stalled_cycles = 0;
      end
    end else begin
      stalled_cycles = 0;
    end

    // Take an accepted ray
    sequence_before = sequence_next;
    if (ray_in_valid && ray_in_ready) begin
      ray_by_sequence[sequence_next] = ray_in_data;
      entry_occupied[sequence_next % POOL_ENTRIES] = 1'b1;
      occupancy_model++;
      sequence_next++;
      accepted_total++;
      ray_taken = 1'b1;
    end

    // Free entries
    for (int index = 0; index < 2; index++) begin
      if (free_valid[index]) begin
        entry_occupied[free_id[9*index +: 9]] = 1'b0;
        occupancy_model--;
      end
    end

    // Collect refill beats by lane
    for (int lane = 0; lane < LANES; lane++) begin
      int beat;
      int ray_id;
      logic [63:0] data;

      if (!refill_valid[lane]) begin
        if (receive_beat[lane] != 0) begin
          fail($sformatf("lane %0d: ray cut off after beat %0d", lane, receive_beat[lane] - 1));
          receive_beat[lane] = 0;
        end
        continue;
      end
      beat = int'(refill_beat[2*lane +: 2]);
      ray_id = int'(refill_ray_id[9*lane +: 9]);
      data = refill_data[64*lane +: 64];
      beats_total++;
      if (beat != receive_beat[lane]) begin
        fail($sformatf("lane %0d: beat %0d, expected %0d", lane, beat, receive_beat[lane]));
        receive_beat[lane] = 0;
        continue;
      end

      // Give new rays out in arrival order, granted lanes in lane order
      if (beat == 0) begin
        granted_lanes.push_back(lane);
        if (!ray_by_sequence.exists(delivered_next)) begin
          fail($sformatf("lane %0d: ray %0d sent before it was accepted", lane, delivered_next));
          continue;
        end
        receive_sequence[lane] = delivered_next;
        delivered_next++;
        if (lane_rays(lane) + 1 > RAY_SLOTS) begin
          fail($sformatf("lane %0d: ray sent with no free slot", lane));
        end

        // Match the ray to the oldest pulse once the slots of the reset are used
        receive_pulse[lane] = -1;
        if (initial_credit[lane] > 0) begin
          initial_credit[lane]--;
        end else if (pulse_cycle[lane].size() != 0) begin
          receive_pulse[lane] = pulse_cycle[lane].pop_front();
          receive_lone[lane] = pulse_lone[lane].pop_front();
        end else begin
          fail($sformatf("lane %0d: ray sent without a freed slot", lane));
        end
      end
      if (ray_id != receive_sequence[lane] % POOL_ENTRIES) begin
        fail($sformatf("lane %0d: ray ID %0d, expected %0d", lane, ray_id, receive_sequence[lane] % POOL_ENTRIES));
      end
      if (data != ray_by_sequence[receive_sequence[lane]][64*beat +: 64]) begin
        fail($sformatf("lane %0d: beat %0d data differs for ray %0d", lane, beat, receive_sequence[lane]));
      end
      receive_beat[lane] = (beat + 1) % 4;

      // Place the ray in a slot with its last beat
      if (beat == 3) begin
        int slot;

        slot = 0;
        while (slot < RAY_SLOTS && slot_used[lane][slot]) begin
          slot++;
        end
        if (slot < RAY_SLOTS) begin
          slot_used[lane][slot] = 1'b1;
          slot_done[lane][slot] = cycle + hold_time(lane);
          slot_entry[lane][slot] = receive_sequence[lane] % POOL_ENTRIES;
        end
        ray_by_sequence.delete(receive_sequence[lane]);
        rays_delivered++;
        last_fill_cycle[lane] = cycle;

        // Measure from the cycle before the pulse to the last beat's send
        if (receive_pulse[lane] >= 0 && receive_lone[lane]) begin
          int latency;

          latency = cycle - (receive_pulse[lane] - 1);
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          latency_histogram[latency > 1023 ? 1023 : latency]++;
        end
      end
    end

    // Check that last cycle granted as many lanes as it could
    begin
      int eligible_count;
      int could;

      eligible_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        eligible_count += int'(eligible_before[lane]);
      end
      could = eligible_count;
      if (free_before < could) begin
        could = free_before;
      end
      if (staged_before < could) begin
        could = staged_before;
      end
      if (granted_lanes.size() != could) begin
        fail($sformatf("%0d lanes granted, %0d could have been", granted_lanes.size(), could));
      end
    end

    // Check last cycle's grants against the grant order
    granted_seen = '0;
    foreach (granted_lanes[index]) begin
      int lane;

      lane = granted_lanes[index];
      granted_seen[lane] = 1'b1;
      count_model[lane]--;
      if (!eligible_before[lane]) begin
        fail($sformatf("lane %0d granted while not eligible", lane));
      end
    end
    if (granted_seen != expected_before) begin
      fail($sformatf("lanes %s granted in cycle %0d, the grant order gives lanes %s (leading %s, trailing %s)",
                     lane_list(granted_seen), cycle - 1, lane_list(expected_before),
                     lane_list(leading_before), lane_list(trailing_before)));
    end

    // Move the mark past the last lane served
    if (granted_seen != '0) begin
      logic [15:0] served;
      int highest;

      served = ((granted_seen & trailing_before) != '0) ? (granted_seen & trailing_before) : granted_seen;
      highest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (served[lane]) begin
          highest = lane;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        marked[lane] = lane > highest;
      end
    end

    // Count the grants to other lanes while a lane waits, from the cycle after its first eligible one
    for (int lane = 0; lane < LANES; lane++) begin
      if (!wait_open[lane]) begin
        continue;
      end
      if (granted_seen[lane]) begin
        wait_open[lane] = 1'b0;
        wait_closed++;
        if (wait_others[lane] > wait_worst) begin
          wait_worst = wait_others[lane];
        end
        continue;
      end
      if (cycle - 1 == wait_first[lane]) begin
        continue;
      end
      for (int other = 0; other < LANES; other++) begin
        if (granted_seen[other]) begin
          wait_others[lane]++;
          wait_by_lane[lane][other]++;
          if (wait_by_lane[lane][other] == 2 && !wait_repeated[lane]) begin
            wait_repeated[lane] = 1'b1;
            fail($sformatf("lane %0d: second grant to lane %0d while it waits, eligible since cycle %0d",
                           lane, other, wait_first[lane]));
          end
        end
      end
      if (wait_others[lane] > WAIT_LIMIT && wait_others[lane] - $countones(granted_seen) <= WAIT_LIMIT) begin
        fail($sformatf("lane %0d: %0d grants to other lanes while it waits, eligible since cycle %0d (limit %0d)",
                       lane, wait_others[lane], wait_first[lane], WAIT_LIMIT));
      end
    end

    unsent_before = sequence_before - delivered_next;

    // Note the free send positions and the staged rays now
    free_before = SEND_POSITIONS;
    for (int lane = 0; lane < LANES; lane++) begin
      if (refill_valid[lane] && refill_beat[2*lane +: 2] != 2'd3) begin
        free_before--;
      end
    end
    staged_before = int'(dut.u_window.staged_count);

    // Note which lanes are eligible now and their groups, then add this cycle's
    // pulses. A pulse counts for the latency figures when its lane has nothing
    // else waiting or arriving and the pool holds at least 8 rays not yet sent.
    for (int lane = 0; lane < LANES; lane++) begin
      eligible_now[lane] = (count_model[lane] > 0 || slot_free[lane]) && !refill_valid[lane];
      eligible_before[lane] = eligible_now[lane];
      leading_before[lane] = eligible_now[lane] && marked[lane] && count_model[lane] > 0;
      trailing_before[lane] = eligible_now[lane] && !leading_before[lane];
      if (eligible_now[lane] && !wait_open[lane]) begin
        wait_open[lane] = 1'b1;
        wait_first[lane] = cycle;
        wait_others[lane] = 0;
        wait_repeated[lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          wait_by_lane[lane][other] = 0;
        end
      end
      if (slot_free[lane]) begin
        pulse_lone[lane].push_back(count_model[lane] == 0 && !refill_valid[lane] && unsent_before >= 8);
        count_model[lane]++;
      end
      if (count_model[lane] > RAY_SLOTS) begin
        fail($sformatf("lane %0d: count model above the slot count", lane));
      end
    end

    // Grant the leading lanes from the lowest, then the trailing ones
    begin
      int room;

      room = (free_before < staged_before) ? free_before : staged_before;
      expected_before = '0;
      for (int lane = 0; lane < LANES && room > 0; lane++) begin
        if (leading_before[lane]) begin
          expected_before[lane] = 1'b1;
          room--;
        end
      end
      for (int lane = 0; lane < LANES && room > 0; lane++) begin
        if (trailing_before[lane]) begin
          expected_before[lane] = 1'b1;
          room--;
        end
      end
    end
    watermark_seen = watermark_high;
  endtask

  // Record the refill bound tracker of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bound_record
    always @(negedge clk) begin
      #2;
      if (rst_n && dut.g_bound[lane].watch_now && dut.g_bound[lane].last_beat) begin
        bound_watches++;
        if (dut.g_bound[lane].qualified) begin
          bound_qualified++;
          if (int'(dut.g_bound[lane].age_now) > bound_worst) begin
            bound_worst = int'(dut.g_bound[lane].age_now);
          end
        end
      end
    end
  end

  // Summarize the latency of slots freed with nothing else waiting in their lane
  task automatic report_latency();
    int total;
    int seen;
    int median;
    int high;

    total = 0;
    for (int latency = 0; latency < 1024; latency++) begin
      total += latency_histogram[latency];
    end
    seen = 0;
    median = 0;
    high = 0;
    for (int latency = 0; latency < 1024; latency++) begin
      seen += latency_histogram[latency];
      if (median == 0 && 2 * seen >= total) begin
        median = latency;
      end
      if (high == 0 && 100 * seen >= 99 * total) begin
        high = latency;
      end
    end
    $display("latency of %0d lone slots with 8 rays in the pool: median %0d, 99th percentile %0d, worst %0d cycles",
             total, median, high, latency_worst);
  endtask

  // Run the lane, producer and pool models every cycle
  event cycle_done;
  bit models_running;

  always begin
    @(negedge clk);
    if (models_running) begin
      cycle++;
      drive_inputs();
      #1;
      observe_outputs();
      ->cycle_done;
    end
  end

  // Wait for one cycle of the bench
  task automatic step();
    @(cycle_done);
  endtask

  // Reset the block and its lanes
  task automatic reset_block(int cycles, bit configured_at_once);
    reset_request = 1'b1;
    configured_request = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      step();
    end
    clear_models();
    reset_request = 1'b0;
    configured_request = configured_at_once;
  endtask

  // Wait until every lane holds all its slots, with rays waiting in the pool
  task automatic fill_lanes();
    int waited;

    hold_slots = 1'b1;
    producer_rate = 100;
    waited = 0;
    while (!(all_lanes_full() && sequence_next - delivered_next >= 12) && waited < 2000) begin
      step();
      waited++;
    end
    if (waited >= 2000) begin
      fail("lanes did not fill");
    end
  endtask

  // Free one slot in each lane of a set in the same cycle
  task automatic burst(logic [15:0] lanes, string name);
    int previous_worst;

    fill_lanes();
    for (int index = 0; index < 10; index++) begin
      step();
    end
    previous_worst = latency_worst;
    latency_worst = 0;

    // Keep the other slots busy while the burst is served
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        slot_done[lane][slot] = cycle + 1000;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        finish_one(lane);
      end
    end
    hold_slots = 1'b0;
    for (int index = 0; index < 30; index++) begin
      step();
    end
    $display("burst %s: worst latency %0d cycles to the last beat's send", name, latency_worst);
    if (latency_worst > burst_worst && $countones(lanes) <= 8) begin
      burst_worst = latency_worst;
    end
    if (previous_worst > latency_worst) begin
      latency_worst = previous_worst;
    end

    // Let the held rays go again
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        if (slot_used[lane][slot]) begin
          slot_done[lane][slot] = cycle + hold_time(lane);
        end
      end
    end
  endtask

  // Free a slot in lanes 0 to 7 and 12 in one cycle, d0, and one in lane 13
  // in d9, and let lanes 0 to 7 free each new ray at once. Lowest-first would
  // keep lane 12 waiting. Lane 13 leads in d12, after lanes 3 to 7, only if
  // the mark stays above the last trailing lane served in d8.
  task automatic check_grant_round();
    logic [15:0] expected [28];
    int start;
    int errors_before;
    int lane12_cycle;

    // Give the grants that the order sets from d0 on
    foreach (expected[offset]) begin
      expected[offset] = '0;
    end
    expected[0] = 16'h000F;
    expected[4] = 16'h00F0;
    expected[8] = 16'h1007;
    expected[12] = 16'h0078;
    expected[16] = 16'h2083;
    expected[20] = 16'h003C;
    expected[24] = 16'h00C3;

    // Clear the mark with a lone grant to lane 15
    fill_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        slot_done[lane][slot] = cycle + 1000;
      end
    end
    hold_mode = 3;
    quick_lanes = '0;
    finish_one(15);
    hold_slots = 1'b0;
    for (int index = 0; index < 20; index++) begin
      step();
    end

    // Free the slots and follow the grants
    quick_lanes = 16'h00FF;
    for (int lane = 0; lane < 8; lane++) begin
      finish_one(lane);
    end
    finish_one(12);
    start = cycle + 1;
    slot_done[13][0] = start + 9;
    errors_before = errors;
    lane12_cycle = -1;
    while (cycle < start + 28) begin
      int offset;

      step();
      offset = cycle - 1 - start;
      if (offset < 0) begin
        continue;
      end
      if (granted_seen[12]) begin
        lane12_cycle = offset;
      end
      if (granted_seen != expected[offset]) begin
        fail($sformatf("round: lanes %s granted in d%0d, expected lanes %s",
                       lane_list(granted_seen), offset, lane_list(expected[offset])));
      end
    end
    if (lane12_cycle < 0) begin
      fail("round: lane 12 not granted from d0 to d27");
    end else begin
      $display("grant round: grants checked from d0 to d27, lane 12 granted in d%0d (expected d8, ahead of eligible lane 3), %0d errors",
               lane12_cycle, errors - errors_before);
    end

    // Let the held rays go again
    hold_mode = 0;
    quick_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        if (slot_used[lane][slot]) begin
          slot_done[lane][slot] = cycle + hold_time(lane);
        end
      end
    end
  endtask

  // Run random traffic
  task automatic random_traffic(int cycles, string name);
    int start_rays;

    start_rays = rays_delivered;
    hold_slots = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      if (random_below(200) == 0) begin
        producer_rate = random_below(101);
      end
      if (random_below(400) == 0) begin
        hold_mode = random_below(2);
      end
      if (random_below(1500) == 0) begin
        watermark_request = 10'(16 + random_below(497));
      end else if (random_below(1500) == 0) begin
        watermark_request = 10'(POOL_ENTRIES);
      end
      step();
    end
    $display("traffic %s: %0d cycles, %0d rays delivered", name, cycles, rays_delivered - start_rays);
  endtask

  // Let every accepted ray reach a lane and every entry free
  task automatic drain();
    int waited;

    producer_rate = 0;
    hold_slots = 1'b0;
    hold_mode = 1;
    watermark_request = 10'(POOL_ENTRIES);
    waited = 0;
    while ((ray_in_valid || delivered_next != sequence_next || occupancy_model != 0) && waited < 20000) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < RAY_SLOTS; slot++) begin
          if (slot_used[lane][slot] && slot_done[lane][slot] > cycle + 6) begin
            slot_done[lane][slot] = cycle + 1 + random_below(6);
          end
        end
      end
      step();
      waited++;
    end
    for (int index = 0; index < 40; index++) begin
      step();
    end
    if (delivered_next != sequence_next || ray_by_sequence.size() != 0) begin
      fail($sformatf("%0d accepted rays never reached a lane", sequence_next - delivered_next));
    end
    if (occupancy != 0) begin
      fail($sformatf("occupancy %0d after the drain", occupancy));
    end
    $display("drain: every accepted ray reached exactly one lane, occupancy %0d", occupancy);
  endtask

  // Fill the lanes with exactly a full set of rays, then let each lane in turn free one
  // slot while the pool is empty, so that the slot waits until a ray is offered.
  task automatic check_lanes_full();
    int waited;
    int grant_cycle;
    logic previous_full;
    bit previous_judged;
    int reports_full;
    int grants_not_full;
    int errors_before;

    hold_slots = 1'b0;
    producer_rate = 100;
    offer_limit = LANES * RAY_SLOTS;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        slot_done[lane][slot] = cycle + 100000;
      end
    end
    hold_mode = 2;
    waited = 0;
    while (!(all_lanes_full() && offer_limit == 0 && !ray_in_valid && delivered_next == sequence_next) && waited < 2000) begin
      step();
      waited++;
    end
    if (waited >= 2000) begin
      fail("lanes did not fill with a set of rays");
    end

    // hold the full set a while
    for (int index = 0; index < 8; index++) begin
      step();
      if (lanes_full !== 1'b1) begin
        fail($sformatf("lanes_full %b with every slot holding a ray", lanes_full));
      end
    end

    // The free-slot counts take a report and a grant only at the end of their cycle, so
    // lanes_full reads 1 in the cycle of a report and 0 in the cycle of a grant.
    reports_full = 0;
    grants_not_full = 0;
    errors_before = errors;
    for (int lane = 0; lane < LANES; lane++) begin
      // free one slot of this lane only
      for (int other = 0; other < LANES; other++) begin
        for (int slot = 0; slot < RAY_SLOTS; slot++) begin
          slot_done[other][slot] = cycle + 100000;
        end
      end
      finish_one(lane);
      step();
      if (slot_free != 16'(1 << lane)) begin
        fail($sformatf("slot_free %04h, expected lane %0d alone", slot_free, lane));
      end
      if (lanes_full !== 1'b1) begin
        fail($sformatf("lanes_full %b in the cycle of the slot_free report from lane %0d", lanes_full, lane));
      end else begin
        reports_full++;
      end

      // no ray to send, so the slot stays free
      for (int index = 0; index < 10; index++) begin
        step();
        if (lanes_full !== 1'b0) begin
          fail($sformatf("lanes_full %b with lane %0d waiting for a ray", lanes_full, lane));
        end
      end

      // offer one ray and judge each cycle once the next shows whether it was the grant
      offer_limit = 1;
      grant_cycle = -1;
      previous_full = lanes_full;
      previous_judged = 1'b1;
      waited = 0;
      while (grant_cycle < 0 && waited < 40) begin
        step();
        waited++;
        if (refill_valid[lane] && refill_beat[2*lane +: 2] == 2'd0) begin
          grant_cycle = cycle - 1;
          if (previous_full !== 1'b0) begin
            fail($sformatf("lanes_full %b in cycle %0d, the cycle of the grant to lane %0d", previous_full, grant_cycle, lane));
          end else begin
            grants_not_full++;
          end
        end else if (!previous_judged && previous_full !== 1'b0) begin
          fail($sformatf("lanes_full %b in cycle %0d, before the grant to lane %0d", previous_full, cycle - 1, lane));
        end
        previous_full = lanes_full;
        previous_judged = 1'b0;
      end
      if (grant_cycle < 0) begin
        fail($sformatf("lane %0d was not granted the ray", lane));
      end
      if (refill_valid != 16'(1 << lane)) begin
        fail($sformatf("refill_valid %04h, expected lane %0d alone", refill_valid, lane));
      end

      // the slot is taken, so every slot holds or has been granted a ray
      for (int index = 1; index <= 8; index++) begin
        if (lanes_full !== 1'b1) begin
          fail($sformatf("lanes_full %b %0d cycles after the grant to lane %0d", lanes_full, index, lane));
        end
        step();
      end
    end
    $display("lanes full: %0d lanes freed one slot each with the pool empty, then took one ray, %0d errors",
             LANES, errors - errors_before);
    $display("lanes full: lanes_full read 1 in %0d of %0d report cycles and 0 in %0d of %0d grant cycles",
             reports_full, LANES, grants_not_full, LANES);
  endtask

  initial begin
    int seed;
    int first_pulse;
    logic [15:0] lanes;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    random_state = 32'h9E3779B9 ^ unsigned'(seed);
    void'(next_random());
    $display("seed %0d", seed);

    cycle = 0;
    errors = 0;
    accepted_total = 0;
    beats_total = 0;
    rays_delivered = 0;
    rays_dropped = 0;
    latency_worst = 0;
    burst_worst = 0;
    wait_worst = 0;
    wait_closed = 0;
    quick_lanes = '0;
    bound_watches = 0;
    bound_qualified = 0;
    bound_worst = 0;
    ready_cycles = 0;
    stalled_cycles = 0;
    for (int index = 0; index < 1024; index++) begin
      latency_histogram[index] = 0;
    end
    models_running = 1'b0;
    hold_slots = 1'b0;
    hold_mode = 0;
    producer_rate = 80;
    offer_limit = -1;
    ray_in_valid = 1'b0;
    ray_taken = 1'b0;
    ray_in_data = '0;
    reset_request = 1'b0;
    configured_request = 1'b0;
    watermark_request = 10'(POOL_ENTRIES);
    rst_n = 1'b0;
    cfg_ready = 1'b0;
    watermark_high = 10'(POOL_ENTRIES);
    watermark_seen = watermark_high;
    free_valid = '0;
    free_id = '0;
    slot_free = '0;

    check_butterfly();
    check_network();
    models_running = 1'b1;

    // Reset with the configuration late
    reset_block(5, 1'b0);
    for (int index = 0; index < 20; index++) begin
      if (ray_in_ready) begin
        fail("ray_in_ready before configuration");
      end
      step();
    end
    configured_request = 1'b1;
    $display("reset: ray_in_ready held low until configured");

    check_grant_round();

    // Serve bursts of freed slots
    burst(16'h00FF, "lanes 0-7");
    burst(16'hFF00, "lanes 8-15");
    burst(16'hA5A5, "lanes 0,2,5,7,8,10,13,15");
    burst(16'hFFFF, "all 16 lanes");
    burst(16'h8001, "lanes 0 and 15");
    for (int index = 0; index < 12; index++) begin
      lanes = '0;
      for (int pick = 0; pick < 8; pick++) begin
        lanes[random_below(16)] = 1'b1;
      end
      burst(lanes, $sformatf("random lanes %04h", lanes));
    end

    // Free every slot of one lane back to back
    fill_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < RAY_SLOTS; slot++) begin
        slot_done[lane][slot] = (lane == 6) ? cycle : cycle + 1000;
      end
    end
    hold_slots = 1'b0;
    hold_mode = 2;
    first_pulse = cycle + 1;
    for (int index = 0; index < 60; index++) begin
      step();
    end
    hold_mode = 0;
    $display("lane 6: %0d slots freed at once, refilled in %0d cycles", RAY_SLOTS, last_fill_cycle[6] - first_pulse + 1);

    random_traffic(20000, "mixed");

    // Reset in mid-traffic, with a ray offered in the first cycle after it
    reset_block(6, 1'b1);
    ray_taken = 1'b0;
    ray_in_valid = 1'b1;
    ray_in_data = random_ray();
    step();
    if (ray_in_ready) begin
      fail("ray taken in the first cycle after reset");
    end
    random_traffic(20000, "after reset");

    // Tight watermark
    watermark_request = 10'd24;
    random_traffic(5000, "watermark 24");
    watermark_request = 10'(POOL_ENTRIES);
    random_traffic(10000, "full pool");

    drain();
    check_lanes_full();

    $display("rays accepted %0d, delivered %0d, dropped by resets %0d, beats %0d",
             accepted_total, rays_delivered, rays_dropped, beats_total);
    if (accepted_total != rays_delivered + rays_dropped) begin
      fail("accepted rays unaccounted for");
    end
    $display("ray port ready in %0d of %0d cycles", ready_cycles, cycle);
    $display("refill bound: %0d slots followed, %0d within its condition, worst %0d cycles to the last beat's send (limit %0d)",
             bound_watches, bound_qualified, bound_worst, 9);
    $display("worst refill latency in bursts of up to eight lanes: %0d cycles", burst_worst);
    $display("wait bound: %0d grants followed, worst %0d grants to other lanes from the cycle after the first eligible one (limit %0d)",
             wait_closed, wait_worst, WAIT_LIMIT);
    report_latency();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
