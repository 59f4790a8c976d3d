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
  output logic [LANES-1:0]                     eligible,
  output logic [3:0]                           limit,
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
  logic [3:0]            prefix [0:4][0:LANES-1];
  logic [3:0]            below [0:LANES-1];
  logic [4:0]            at_least [0:LANES-1];

  always_comb begin
    // Find lanes with a free slot that are not being sent a ray
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = count[lane] != '0;
      eligible[lane] = (waiting[lane] | slot_free[lane]) & ~lane_busy[lane];
    end

    // Grant no more than the free positions and the staged rays
    for (int total = 1; total <= 4; total++) begin
      limit[total-1] = (free_positions >= 3'(total)) & (staged_count >= 3'(total));
    end

    // Count eligible lanes up to each lane
    for (int lane = 0; lane < LANES; lane++) begin
      prefix[0][lane] = {3'b000, eligible[lane]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane >= (1 << level)) begin
          prefix[level+1][lane] = thermometer_sum(prefix[level][lane - (1 << level)], prefix[level][lane]);
        end else begin
          prefix[level+1][lane] = prefix[level][lane];
        end
      end
    end
    below[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = prefix[4][lane-1];
    end

    // Grant the lowest-numbered eligible lanes
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = eligible[lane] & |(limit & ~below[lane]);
      grant_below[4*lane +: 4] = below[lane] & limit;
    end
    grant_total = prefix[4][LANES-1] & limit;

    // Mark the lane of each grant in order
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
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] <= count_next[lane];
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

  // Check that no lane frees more slots than it has
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    arbiter_count_limit : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      !(slot_free[lane] && count[lane] == COUNT_BITS'(RAY_SLOTS)));
  end
`endif

endmodule
