// Result network

module rtu_result_network (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   lane_valid,
  input  logic [15:0]   lane_final,
  input  logic [1023:0] lane_data,
  output logic [15:0]   lane_taken,

  input  logic [1:0]    take_limit,
  output logic [1:0]    route_count,
  output logic [1:0]    record_valid,
  output logic [129:0]  record
);

  localparam int RECORD_BITS = 65;

  logic [15:0] batch_q;
  logic [15:0] taken_q;
  logic [15:0] second_q;
  logic [1:0]  route_count_q;

  logic [15:0] offer;
  logic [15:0] candidate;
  logic [15:0] any_below;
  logic [15:0] two_below;
  logic        any_candidate;
  logic        two_candidates;
  logic [15:0] first_pick;
  logic [15:0] second_pick;
  logic [15:0] take;
  logic [15:0] take_second;
  logic        took_first;
  logic        took_second;

  logic [15:0]                  network_valid;
  logic [63:0]                  network_destination;
  logic [16*RECORD_BITS-1:0]    network_data;
  logic [15:0]                  routed_valid;
  logic [16*RECORD_BITS-1:0]    routed_data;
  logic                         network_conflict;

  // Form a new batch once the previous one is used up
  assign offer = lane_valid & ~taken_q;
  assign candidate = (batch_q == '0) ? offer : batch_q;

  // Count candidates below each lane in log depth
  always_comb begin
    logic [15:0] any_prefix;
    logic [15:0] two_prefix;
    logic [15:0] any_next;
    logic [15:0] two_next;

    any_prefix = candidate;
    two_prefix = '0;
    for (int level = 0; level < 4; level++) begin
      any_next = any_prefix;
      two_next = two_prefix;
      for (int lane = 0; lane < 16; lane++) begin
        if (lane >= (1 << level)) begin
          any_next[lane] = any_prefix[lane] | any_prefix[lane - (1 << level)];
          two_next[lane] = two_prefix[lane] | two_prefix[lane - (1 << level)]
                         | (any_prefix[lane] & any_prefix[lane - (1 << level)]);
        end
      end
      any_prefix = any_next;
      two_prefix = two_next;
    end

    any_below = {any_prefix[14:0], 1'b0};
    two_below = {two_prefix[14:0], 1'b0};
    any_candidate = any_prefix[15];
    two_candidates = two_prefix[15];
  end

  // Pick the two lowest candidates
  assign first_pick = candidate & ~any_below;
  assign second_pick = candidate & any_below & ~two_below;

  // Take as many as the leaf writer allows
  assign take_second = (take_limit == 2'd2) ? second_pick : '0;
  assign take = ((take_limit != 2'd0) ? first_pick : '0) | take_second;
  assign took_first = (take_limit != 2'd0) & any_candidate;
  assign took_second = (take_limit == 2'd2) & two_candidates;

  // Register the takes and the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_q <= '0;
      taken_q <= '0;
      second_q <= '0;
      route_count_q <= '0;
    end else begin
      batch_q <= candidate & ~take;
      taken_q <= take;
      second_q <= take_second;
      route_count_q <= {1'b0, took_first} + {1'b0, took_second};
    end
  end

  assign lane_taken = taken_q;
  assign route_count = route_count_q;

  // Route the taken records while the lanes still hold them
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      network_valid[lane] = taken_q[lane];
      network_destination[4*lane +: 4] = {3'b000, second_q[lane]};
      network_data[RECORD_BITS*lane +: RECORD_BITS] = {lane_final[lane], lane_data[64*lane +: 64]};
    end
  end

  rtu_inverse_butterfly #(
    .WIDTH (RECORD_BITS)
  ) u_network (
    .in_valid       (network_valid),
    .in_destination (network_destination),
    .in_data        (network_data),
    .out_valid      (routed_valid),
    .out_data       (routed_data),
    .conflict       (network_conflict)
  );

  assign record_valid = routed_valid[1:0];
  assign record = routed_data[2*RECORD_BITS-1:0];

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the lane protocol and the routing
  batch_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (batch_q & ~lane_valid) == '0);
  taken_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (taken_q & ~lane_valid) == '0);
  network_clear: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !network_conflict);
`endif

endmodule
