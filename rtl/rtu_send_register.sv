// Refill send register

module rtu_send_register
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [1:0]                                head,
  input  logic [SEND_POSITIONS-1:0]                 arrive,
  input  logic [LANES-1:0]                          leading,
  input  logic [LANES-1:0]                          trailing,
  input  logic [3:0]                                limit,
  input  logic [3:0]                                trailing_limit,
  input  logic [3:0]                                grant_total,
  input  logic [4*LANES-1:0]                        grant_below,
  input  logic [SEND_POSITIONS*LANES-1:0]           grant_order,
  input  logic [256*SEND_POSITIONS-1:0]             slot_ray,
  input  logic [9*SEND_POSITIONS-1:0]               slot_ray_id,
  output logic [SEND_POSITIONS-1:0]                 position_free,
  output logic [LANES-1:0]                          lane_busy,
  output logic [SEND_POSITIONS-1:0]                 send_valid,
  output logic [LANES*SEND_POSITIONS-1:0]           send_lane,
  output logic [SEND_POSITIONS*SEND_POSITIONS-1:0]  send_rank,
  output logic [STAGES*PAIRS-1:0]                   crossed,
  output logic [2*SEND_POSITIONS-1:0]               send_beat,
  output logic [9*SEND_POSITIONS-1:0]               send_ray_id,
  output logic [64*SEND_POSITIONS-1:0]              send_data
);

  logic [SEND_POSITIONS-1:0]                 active;
  logic [SEND_POSITIONS-1:0]                 active_next;
  logic [SEND_POSITIONS-1:0]                 continuing;
  logic [SEND_POSITIONS-1:0]                 load;
  logic [2*SEND_POSITIONS-1:0]               order;
  logic [1:0]                                beat [0:SEND_POSITIONS-1];
  logic [1:0]                                beat_next [0:SEND_POSITIONS-1];
  logic [LANES-1:0]                          lane [0:SEND_POSITIONS-1];
  logic [LANES-1:0]                          lane_next [0:SEND_POSITIONS-1];
  logic [SEND_POSITIONS-1:0]                 stale;
  logic [SEND_POSITIONS-1:0]                 stale_next;
  logic [SEND_POSITIONS-1:0]                 copy;
  logic [8:0]                                ray_id [0:SEND_POSITIONS-1];
  logic [63:0]                               segment [0:SEND_POSITIONS-1][0:3];
  logic [LANES*SEND_POSITIONS-1:0]           lane_flat;
  logic [SEND_POSITIONS*SEND_POSITIONS-1:0]  rank_next;
  logic [STAGES*PAIRS-1:0]                   crossed_next;

  // Free positions always run from the window head in slot order, because
  // both are filled and emptied in ray order, so position p takes slot p.
  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      order[2*position +: 2] = 2'(position) - head;
      load[position] = grant_total[order[2*position +: 2]];
    end
  end

  // Free a position while it sends its last beat
  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      continuing[position] = active[position] & (beat[position] != 2'd3);
      position_free[position] = ~continuing[position];
    end
  end

  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      // Step the beat counter
      active_next[position] = load[position] | continuing[position];
      beat_next[position] = load[position] ? 2'd0 : beat[position] + 2'(active[position]);
      if (!rst_n) begin
        active_next[position] = 1'b0;
        beat_next[position] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    active <= active_next;
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      beat[position] <= beat_next[position];
    end
  end

  // Take the lane of each new grant
  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      lane_next[position] = load[position] ? grant_order[LANES*order[2*position +: 2] +: LANES] : lane[position];
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      lane[position] <= lane_next[position];
    end
  end

  // A free position copies its window slot whenever that slot has taken a new
  // ray, so the ray is in place by the time it is granted. The late grant then
  // drives no clock-gate enable of the wide registers.
  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      copy[position] = stale[position] & position_free[position];
      stale_next[position] = arrive[position] | (stale[position] & ~position_free[position]);
      if (!rst_n) begin
        stale_next[position] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    stale <= stale_next;
  end

  // Copy rays in and shift their beats down to segment 0 as they are sent
  always_ff @(posedge clk) begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      for (int index = 0; index < 3; index++) begin
        if (copy[position] || continuing[position]) begin
          segment[position][index] <= continuing[position] ? segment[position][index+1] : slot_ray[256*position + 64*index +: 64];
        end
      end
      if (copy[position]) begin
        segment[position][3] <= slot_ray[256*position + 192 +: 64];
        ray_id[position] <= slot_ray_id[9*position +: 9];
      end
    end
  end

  // Work out next cycle's route
  always_comb begin
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      lane_flat[LANES*position +: LANES] = lane[position];
    end
  end

  rtu_refill_route u_route (
    .continuing   (continuing),
    .lane         (lane_flat),
    .load         (load),
    .order        (order),
    .leading         (leading),
    .trailing       (trailing),
    .limit          (limit),
    .trailing_limit (trailing_limit),
    .grant_below  (grant_below),
    .rank_next    (rank_next),
    .crossed_next (crossed_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_rank <= '0;
      crossed <= '0;
    end else begin
      send_rank <= rank_next;
      crossed <= crossed_next;
    end
  end

  always_comb begin
    lane_busy = '0;
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      // Mark lanes that are being sent a ray
      if (active[position]) begin
        lane_busy = lane_busy | lane[position];
      end

      // Present the current beat
      send_valid[position] = active[position];
      send_lane[LANES*position +: LANES] = lane[position];
      send_beat[2*position +: 2] = beat[position];
      send_ray_id[9*position +: 9] = ray_id[position];
      send_data[64*position +: 64] = segment[position][0];
    end
  end

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  logic [LANES-1:0]                          mask;
  logic [2:0]                                expected_rank [0:SEND_POSITIONS-1];
  logic [STAGES*PAIRS-1:0]                   expected_crossed;
  logic [4:0]                                expected_below;

  // Work out the route directly from the positions
  always_comb begin
    mask = '0;
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      if (active[position]) begin
        mask = mask | lane[position];
      end
    end
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      expected_rank[position] = '0;
      for (int other = 0; other < SEND_POSITIONS; other++) begin
        if (active[other] && lane[other] < lane[position]) begin
          expected_rank[position] = expected_rank[position] + 3'd1;
        end
      end
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        expected_below = '0;
        for (int index = 0; index < pair_block_start(stage, pair); index++) begin
          expected_below = expected_below + 5'(mask[index]);
        end
        expected_crossed[PAIRS*stage + pair] = expand_crossed(expected_below, stage, pair);
      end
    end
  end

  // Check the registered route against it
  for (genvar position = 0; position < SEND_POSITIONS; position++) begin : g_check
    send_rank_matches : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      send_rank[SEND_POSITIONS*position +: SEND_POSITIONS] == (active[position] ? SEND_POSITIONS'(1) << expected_rank[position][1:0] : '0));
  end
  send_route_matches : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) active != '0 |-> crossed == expected_crossed);
  send_lanes_distinct : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones(mask) == $countones(active));
  for (genvar position = 0; position < SEND_POSITIONS; position++) begin : g_one_hot
    send_lane_one_hot : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) active[position] |-> $onehot(lane[position]));
  end
  send_load_free : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (load & ~position_free) == '0);
  send_arrive_copied : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (arrive & stale) == '0);
`endif

endmodule
