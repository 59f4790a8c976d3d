// Refill route for the next cycle

module rtu_refill_route
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic [SEND_POSITIONS-1:0]                 continuing,
  input  logic [LANES*SEND_POSITIONS-1:0]           lane,
  input  logic [SEND_POSITIONS-1:0]                 load,
  input  logic [2*SEND_POSITIONS-1:0]               order,
  input  logic [LANES-1:0]                          leading,
  input  logic [LANES-1:0]                          trailing,
  input  logic [3:0]                                limit,
  input  logic [3:0]                                trailing_limit,
  input  logic [4*LANES-1:0]                        grant_below,
  output logic [SEND_POSITIONS*SEND_POSITIONS-1:0]  rank_next,
  output logic [STAGES*PAIRS-1:0]                   crossed_next
);

  // The route is worked out a cycle ahead from the positions that keep
  // sending (known early) and this cycle's grants (late). Each position counts
  // the leading and the trailing lanes below its own lane in trees of its own,
  // so the grants reach the rank flops without a select after the arbiter's
  // prefix.

  logic [LANES-1:0] position_lane [0:SEND_POSITIONS-1];
  logic [LANES-1:0] lanes_below [0:SEND_POSITIONS-1];
  logic [1:0]       position_order [0:SEND_POSITIONS-1];
  logic [3:0]       leading_node [0:4][0:LANES-1];
  logic [3:0]       trailing_node [0:4][0:LANES-1];
  logic [3:0]       grants_under [0:SEND_POSITIONS-1];
  logic [3:0]       continuing_under [0:SEND_POSITIONS-1];
  logic [3:0]       ahead [0:SEND_POSITIONS-1];
  logic [4:0]       rank_code;
  logic [LANES-1:0] continuing_mask;
  logic [4:0]       candidate;
  logic [3:0]       block_grants;
  logic [4:0]       start_below;

  always_comb begin
    // Split the positions and mark the lanes below each one's lane
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      position_lane[position] = lane[LANES*position +: LANES];
      position_order[position] = order[2*position +: 2];
      for (int index = 0; index < LANES; index++) begin
        lanes_below[position][index] = (position_lane[position] >> (index + 1)) != '0;
      end
    end

    // Count the grants below each position's lane
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      for (int index = 0; index < LANES; index++) begin
        leading_node[0][index] = {3'b000, leading[index] & lanes_below[position][index]};
        trailing_node[0][index] = {3'b000, trailing[index] & lanes_below[position][index]};
      end
      for (int level = 0; level < 4; level++) begin
        for (int index = 0; index < (LANES >> (level + 1)); index++) begin
          leading_node[level+1][index] = thermometer_sum(leading_node[level][2*index], leading_node[level][2*index+1]);
          trailing_node[level+1][index] = thermometer_sum(trailing_node[level][2*index], trailing_node[level][2*index+1]);
        end
      end
      grants_under[position] = thermometer_sum(leading_node[4][0] & limit, trailing_node[4][0] & trailing_limit);
    end

    // Count the continuing lanes below each position's lane
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      continuing_under[position] = '0;
      for (int other = 0; other < SEND_POSITIONS; other++) begin
        if (other != position && continuing[other] && (position_lane[other] & lanes_below[position]) != '0) begin
          continuing_under[position] = {continuing_under[position][2:0], 1'b1};
        end
      end
    end

    // Count the continuing lanes below each new ray's lane
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      ahead[position] = '0;
      for (int other = 0; other < SEND_POSITIONS; other++) begin
        if (other != position && continuing[other] && !grants_under[other][position_order[position]]) begin
          ahead[position] = {ahead[position][2:0], 1'b1};
        end
      end
    end

    // Rank each position among next cycle's beats by target lane, or leave
    // it unranked if it will be idle
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      if (load[position]) begin
        rank_code = {ahead[position], 1'b1} << position_order[position];
      end else if (continuing[position]) begin
        rank_code = {thermometer_sum(continuing_under[position], grants_under[position]), 1'b1};
      end else begin
        rank_code = '0;
      end
      for (int rank = 0; rank < SEND_POSITIONS; rank++) begin
        rank_next[SEND_POSITIONS*position + rank] = rank_code[rank] & ~rank_code[rank+1];
      end
    end

    // Mark the continuing lanes
    continuing_mask = '0;
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      if (continuing[position]) begin
        continuing_mask = continuing_mask | position_lane[position];
      end
    end

    // Set each switch from the beats bound below its upper block
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        int start;

        start = pair_block_start(stage, pair);
        block_grants = grant_below[4*start +: 4];
        start_below = 5'($countones(continuing_mask & ((LANES'(1) << start) - LANES'(1))));
        for (int grants = 0; grants <= 4; grants++) begin
          candidate[grants] = expand_crossed(start_below + 5'(grants), stage, pair);
        end
        if (block_grants[3]) begin
          crossed_next[PAIRS*stage + pair] = candidate[4];
        end else if (block_grants[2]) begin
          crossed_next[PAIRS*stage + pair] = candidate[3];
        end else if (block_grants[1]) begin
          crossed_next[PAIRS*stage + pair] = candidate[2];
        end else if (block_grants[0]) begin
          crossed_next[PAIRS*stage + pair] = candidate[1];
        end else begin
          crossed_next[PAIRS*stage + pair] = candidate[0];
        end
      end
    end
  end

endmodule
