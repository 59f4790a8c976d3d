// Refill arbiter

module rtu_refill_arbiter
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANES-1:0]                     slot_free,
  input  logic [LANES-1:0]                     lane_busy,
  input  logic [2:0]                           free_positions,
  input  logic [2:0]                           staged_count,
  output logic [LANES-1:0]                     waiting,
  output logic [LANES-1:0]                     leading,
  output logic [LANES-1:0]                     trailing,
  output logic [3:0]                           limit,
  output logic [3:0]                           trailing_limit,
  output logic [LANES-1:0]                     grant,
  output logic [3:0]                           grant_total,
  output logic [4*LANES-1:0]                   grant_below,
  output logic [SEND_POSITIONS*LANES-1:0]      grant_order
);

  // Counts of eligible lanes travel as saturating thermometers (bit k-1 means
  // at least k), so the late slot_free pulses pass few gates to the flops.

  localparam int COUNT_BITS = $clog2(RAY_SLOTS + 1);

  logic [COUNT_BITS-1:0] count [0:LANES-1];
  logic [COUNT_BITS-1:0] count_next [0:LANES-1];
  logic [LANES-1:0]      above_last;
  logic [LANES-1:0]      above_last_next;
  logic [LANES-1:0]      trailing_grant;
  logic [3:0]            leading_prefix [0:4][0:LANES-1];
  logic [3:0]            trailing_prefix [0:4][0:LANES-1];
  logic [3:0]            leading_below [0:LANES-1];
  logic [3:0]            trailing_below [0:LANES-1];
  logic [3:0]            leading_total;
  logic [3:0]            trailing_total;
  logic [4:0]            leading_code;
  logic [3:0]            below [0:LANES-1];
  logic [4:0]            at_least [0:LANES-1];

  always_comb begin
    // Split the lanes with a free slot that are not being sent a ray. Lanes
    // above the highest lane of the last grant go first, so that no lane waits
    // while lower lanes keep freeing slots. The leading group takes no
    // slot_free pulse, so the late pulses pass no more gates than before.
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = count[lane] != '0;
      leading[lane] = above_last[lane] & waiting[lane] & ~lane_busy[lane];
      trailing[lane] = (waiting[lane] | slot_free[lane]) & ~leading[lane] & ~lane_busy[lane];
    end

    // Grant no more than the free positions and the staged rays
    for (int total = 1; total <= 4; total++) begin
      limit[total-1] = (free_positions >= 3'(total)) & (staged_count >= 3'(total));
    end

    // Count the lanes of each group up to each lane
    for (int lane = 0; lane < LANES; lane++) begin
      leading_prefix[0][lane] = {3'b000, leading[lane]};
      trailing_prefix[0][lane] = {3'b000, trailing[lane]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << level)) begin
          leading_prefix[level+1][lane] = thermometer_sum(leading_prefix[level][lane - (1 << level)], leading_prefix[level][lane]);
          trailing_prefix[level+1][lane] = thermometer_sum(trailing_prefix[level][lane - (1 << level)], trailing_prefix[level][lane]);
        end else begin
          leading_prefix[level+1][lane] = leading_prefix[level][lane];
          trailing_prefix[level+1][lane] = trailing_prefix[level][lane];
        end
      end
    end
    leading_below[0] = '0;
    trailing_below[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      leading_below[lane] = leading_prefix[4][lane-1];
      trailing_below[lane] = trailing_prefix[4][lane-1];
    end
    leading_total = leading_prefix[4][LANES-1];
    trailing_total = trailing_prefix[4][LANES-1];

    // Leave the trailing lanes the grants that the leading lanes do not take
    leading_code = {leading_total, 1'b1};
    for (int rest = 0; rest < 4; rest++) begin
      trailing_limit[rest] = 1'b0;
      for (int taken = 0; rest + taken < 4; taken++) begin
        trailing_limit[rest] = trailing_limit[rest] | (leading_code[taken] & ~leading_code[taken+1] & limit[rest+taken]);
      end
    end

    // Grant the lowest-numbered lanes of each group
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = (leading[lane] & |(limit & ~leading_below[lane]))
                  | (trailing[lane] & |(trailing_limit & ~trailing_below[lane]));
      below[lane] = thermometer_sum(leading_below[lane] & limit, trailing_below[lane] & trailing_limit);
      grant_below[4*lane +: 4] = below[lane];
    end
    grant_total = thermometer_sum(leading_total & limit, trailing_total & trailing_limit);

    // Mark the lane of each grant in lane order
    for (int lane = 0; lane < LANES; lane++) begin
      at_least[lane] = {below[lane], 1'b1};
      for (int order = 0; order < SEND_POSITIONS; order++) begin
        grant_order[LANES*order + lane] = grant[lane] & at_least[lane][order] & ~at_least[lane][order+1];
      end
    end

    // Update the free-slot counts
    for (int lane = 0; lane < LANES; lane++) begin
      count_next[lane] = count[lane] + COUNT_BITS'(slot_free[lane]) - COUNT_BITS'(grant[lane]);
      if (!rst_n) begin
        count_next[lane] = COUNT_BITS'(RAY_SLOTS);
      end
    end

    // Mark the lanes after the last grant in the order of the groups, which
    // is the highest trailing lane granted if there is one
    trailing_grant = grant & trailing;
    for (int lane = 0; lane < LANES; lane++) begin
      if (trailing_grant != '0) begin
        above_last_next[lane] = (trailing_grant >> lane) == '0;
      end else if (grant != '0) begin
        above_last_next[lane] = (grant >> lane) == '0;
      end else begin
        above_last_next[lane] = above_last[lane];
      end
      if (!rst_n) begin
        above_last_next[lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] <= count_next[lane];
    end
    above_last <= above_last_next;
  end

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no lane frees more slots than it has
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    arbiter_count_limit : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(slot_free[lane] && count[lane] == COUNT_BITS'(RAY_SLOTS)));
  end

  // Check that every free position with a staged ray goes to an eligible lane,
  // which the refill bound needs
  int eligible_count;
  int expected_total;

  always_comb begin
    eligible_count = $countones(leading | trailing);
    expected_total = $countones(limit);
    if (eligible_count < expected_total) begin
      expected_total = eligible_count;
    end
  end

  arbiter_grants_all : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $countones(grant) == expected_total && grant_total == 4'((1 << expected_total) - 1));
  arbiter_leading_first : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (grant & trailing) != '0 |-> (leading & ~grant) == '0);

  // Check that a lane waits behind at most 15 grants to other lanes after
  // its first eligible cycle, in which it can still trail the leading lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_wait
    logic eligible_before;
    int   others;
    int   others_next;

    always_comb begin
      others_next = 0;
      if (eligible_before && (leading[lane] || trailing[lane]) && !grant[lane]) begin
        others_next = others + $countones(grant);
      end
    end

    always_ff @(posedge clk) begin
      eligible_before <= (rst_n === 1'b1) && (leading[lane] || trailing[lane]) && !grant[lane];
      others <= (rst_n === 1'b1) ? others_next : 0;
    end

    arbiter_wait_bound : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      others_next <= LANES - 1);
  end
`endif

endmodule
