// Ray staging window

module rtu_stage_window
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SEND_POSITIONS-1:0]       arrive,
  input  logic [511:0]                    bank_data,
  input  logic [3:0]                      take,
  output logic [2:0]                      staged_count,
  output logic [1:0]                      head,
  output logic [256*SEND_POSITIONS-1:0]   slot_ray,
  output logic [9*SEND_POSITIONS-1:0]     slot_ray_id
);

  // A ray with ID n always sits in slot n[1:0], and entry n lives in bank n[0],
  // so slot s loads from bank s[0] and needs no other source.

  logic [8:0] head_id;
  logic [8:0] head_id_next;
  logic [2:0] staged_count_next;
  logic [2:0] arrive_count;
  logic [2:0] take_count;
  logic [2:0] head_sum;

  always_comb begin
    // Count arrivals
    arrive_count = '0;
    for (int slot = 0; slot < SEND_POSITIONS; slot++) begin
      arrive_count = arrive_count + 3'(arrive[slot]);
    end

    // Take granted rays and add arrivals
    take_count = thermometer_count(take);
    staged_count_next = staged_count - take_count + arrive_count;

    // Advance the head, selecting the carried upper bits late
    head_sum = 3'(head_id[1:0]) + take_count;
    head_id_next = {head_sum[2] ? head_id[8:2] + 7'd1 : head_id[8:2], head_sum[1:0]};
    if (!rst_n) begin
      staged_count_next = '0;
      head_id_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    staged_count <= staged_count_next;
    head_id <= head_id_next;
  end

  assign head = head_id[1:0];

  // Load arriving rays
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SEND_POSITIONS; slot++) begin
      if (arrive[slot]) begin
        slot_ray[256*slot +: 256] <= bank_data[256*(slot % 2) +: 256];
      end
    end
  end

  always_comb begin
    // Number each slot from the oldest ray
    for (int slot = 0; slot < SEND_POSITIONS; slot++) begin
      if (2'(slot) < head_id[1:0]) begin
        slot_ray_id[9*slot +: 9] = {head_id[8:2] + 7'd1, 2'(slot)};
      end else begin
        slot_ray_id[9*slot +: 9] = {head_id[8:2], 2'(slot)};
      end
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

  logic [SEND_POSITIONS-1:0] remaining;

  always_comb begin
    remaining = '0;
    for (int slot = 0; slot < SEND_POSITIONS; slot++) begin
      if (3'(2'(slot - int'(head_id[1:0]))) >= take_count && 3'(2'(slot - int'(head_id[1:0]))) < staged_count) begin
        remaining[slot] = 1'b1;
      end
    end
  end

  // Check the window bookkeeping
  window_take_staged : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) take_count <= staged_count);
  window_arrive_empty : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (arrive & remaining) == '0);
  window_count_limit : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) staged_count <= 3'(SEND_POSITIONS));
`endif

endmodule
