// Ray refill path

module rtu_refill_path
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_ready,
  input  logic [9:0]    watermark_high,
  input  logic          ray_in_valid,
  output logic          ray_in_ready,
  input  logic [255:0]  ray_in_data,
  input  logic [1:0]    free_valid,
  input  logic [17:0]   free_id,
  output logic [9:0]    occupancy,
  input  logic [15:0]   slot_free,
  output logic [15:0]   refill_valid,
  output logic [31:0]   refill_beat,
  output logic [143:0]  refill_ray_id,
  output logic [1023:0] refill_data,
  output logic          rays_waiting,
  output logic          lanes_full
);

  // pool to window
  logic [SEND_POSITIONS-1:0]       arrive;
  logic [511:0]                    bank_data;
  logic                            accept;
  logic                            pool_waiting;

  // window
  logic [2:0]                      staged_count;
  logic [1:0]                      head;
  logic [256*SEND_POSITIONS-1:0]   slot_ray;
  logic [9*SEND_POSITIONS-1:0]     slot_ray_id;

  // arbiter
  logic [LANES-1:0]                waiting;
  logic [LANES-1:0]                leading;
  logic [LANES-1:0]                trailing;
  logic [3:0]                      limit;
  logic [3:0]                      trailing_limit;
  logic [LANES-1:0]                grant;
  logic [3:0]                      grant_total;
  logic [4*LANES-1:0]              grant_below;
  logic [SEND_POSITIONS*LANES-1:0] grant_order;
  logic [2:0]                      free_positions;

  // send register
  logic [SEND_POSITIONS-1:0]                 position_free;
  logic [LANES-1:0]                          lane_busy;
  logic [SEND_POSITIONS-1:0]                 send_valid;
  logic [LANES*SEND_POSITIONS-1:0]           send_lane;
  logic [SEND_POSITIONS*SEND_POSITIONS-1:0]  send_rank;
  logic [STAGES*PAIRS-1:0]                   crossed;
  logic [2*SEND_POSITIONS-1:0]               send_beat;
  logic [9*SEND_POSITIONS-1:0]               send_ray_id;
  logic [64*SEND_POSITIONS-1:0]              send_data;
  logic [LANES-1:0]                          network_valid;

  rtu_ray_pool u_pool (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_ready         (cfg_ready),
    .watermark_high    (watermark_high),
    .ray_in_valid      (ray_in_valid),
    .ray_in_ready      (ray_in_ready),
    .ray_in_data       (ray_in_data),
    .free_valid        (free_valid),
    .free_id           (free_id),
    .occupancy         (occupancy),
    .staged_count      (staged_count),
    .take              (grant_total),
    .arrive            (arrive),
    .bank_data         (bank_data),
    .accept            (accept),
    .waiting           (pool_waiting)
  );

  rtu_stage_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .arrive            (arrive),
    .bank_data         (bank_data),
    .take              (grant_total),
    .staged_count      (staged_count),
    .head              (head),
    .slot_ray          (slot_ray),
    .slot_ray_id       (slot_ray_id)
  );

  always_comb begin
    // Count free send positions
    free_positions = '0;
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      free_positions = free_positions + 3'(position_free[position]);
    end
  end

  rtu_refill_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_free      (slot_free),
    .lane_busy      (lane_busy),
    .free_positions (free_positions),
    .staged_count   (staged_count),
    .waiting        (waiting),
    .leading         (leading),
    .trailing       (trailing),
    .limit          (limit),
    .trailing_limit (trailing_limit),
    .grant          (grant),
    .grant_total    (grant_total),
    .grant_below    (grant_below),
    .grant_order    (grant_order)
  );

  rtu_send_register u_send (
    .clk           (clk),
    .rst_n         (rst_n),
    .head          (head),
    .arrive        (arrive),
    .leading         (leading),
    .trailing       (trailing),
    .limit          (limit),
    .trailing_limit (trailing_limit),
    .grant_total   (grant_total),
    .grant_below   (grant_below),
    .grant_order   (grant_order),
    .slot_ray      (slot_ray),
    .slot_ray_id   (slot_ray_id),
    .position_free (position_free),
    .lane_busy     (lane_busy),
    .send_valid    (send_valid),
    .send_lane     (send_lane),
    .send_rank     (send_rank),
    .crossed       (crossed),
    .send_beat     (send_beat),
    .send_ray_id   (send_ray_id),
    .send_data     (send_data)
  );

  rtu_refill_network u_network (
    .send_rank     (send_rank),
    .crossed       (crossed),
    .send_beat     (send_beat),
    .send_ray_id   (send_ray_id),
    .send_data     (send_data),
    .refill_valid  (network_valid),
    .refill_beat   (refill_beat),
    .refill_ray_id (refill_ray_id),
    .refill_data   (refill_data)
  );

  // Send nothing while in reset
  assign refill_valid = network_valid & {LANES{rst_n}};

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Refill bound. A lane that frees a slot in c0 (pulse seen in c1), with no
  // other slot waiting and no ray on its way, sends beat 3 of its new ray by c9
  // if at least 8 accepted rays were not yet granted in c1 and at most 7 rays go
  // ahead of it, counting those still being sent in c1 and the grants to other
  // lanes from c1 up to its own. Eight such lanes take two rounds of the four
  // positions (beats c2 to c5, then c6 to c9), so c9 cannot be shortened.
  localparam int BOUND_LAST_SEND = 9;
  localparam int BOUND_AHEAD = 7;
  localparam int BOUND_UNSENT = 8;

  logic [9:0] unsent;
  logic [2:0] busy_positions;

  // Count rays accepted and not yet granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent <= '0;
    end else begin
      unsent <= unsent + 10'(accept) - 10'(thermometer_count(grant_total));
    end
  end

  // Count positions still sending past this cycle
  assign busy_positions = 3'(SEND_POSITIONS) - free_positions;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bound
    logic       watch;
    logic       granted;
    logic       pool_held;
    logic [3:0] age;
    logic [3:0] ahead;
    logic       start;
    logic       watch_now;
    logic       granted_now;
    logic       pool_held_now;
    logic [3:0] age_now;
    logic [4:0] ahead_sum;
    logic [3:0] ahead_now;
    logic [2:0] others;
    logic       last_beat;
    logic       qualified;

    always_comb begin
      // Count grants to other lanes that go ahead of this one
      others = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && grant[other] && (!grant[lane] || other < lane)) begin
          others = others + 3'd1;
        end
      end

      // Start at c1 and follow the lane until its beat 3 leaves
      start = slot_free[lane] & ~waiting[lane] & ~lane_busy[lane] & ~watch;
      watch_now = watch | start;
      age_now = start ? 4'd1 : age;
      granted_now = start ? grant[lane] : (granted | grant[lane]);
      pool_held_now = start ? (unsent >= 10'(BOUND_UNSENT)) : pool_held;
      if (start) begin
        ahead_sum = 5'(busy_positions) + 5'(others);
      end else if (granted) begin
        ahead_sum = 5'(ahead);
      end else begin
        ahead_sum = 5'(ahead) + 5'(others);
      end
      ahead_now = (ahead_sum > 5'd15) ? 4'd15 : ahead_sum[3:0];

      last_beat = 1'b0;
      for (int position = 0; position < SEND_POSITIONS; position++) begin
        if (send_valid[position] && send_lane[LANES*position + lane] && send_beat[2*position +: 2] == 2'd3) begin
          last_beat = 1'b1;
        end
      end

      qualified = pool_held_now & (ahead_now <= 4'(BOUND_AHEAD));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        watch <= 1'b0;
        granted <= 1'b0;
        pool_held <= 1'b0;
        age <= '0;
        ahead <= '0;
      end else begin
        watch <= watch_now & ~last_beat;
        granted <= granted_now;
        pool_held <= pool_held_now;
        age <= (age_now == 4'd15) ? age_now : age_now + 4'd1;
        ahead <= ahead_now;
      end
    end

    // Check the bound
    refill_bound : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(watch_now && qualified && age_now > 4'(BOUND_LAST_SEND)));
  end
`endif

  // rays accepted that have not reached their lane
  assign rays_waiting = pool_waiting | (arrive != '0) | (staged_count != '0) | (send_valid != '0);

  // every slot of every lane holds a ray or has been granted one
  assign lanes_full = waiting == '0;

endmodule
