// Lane child sort and push

module rtu_lane_sort
  import rtu_pkg::*;
  import rtu_lane_pkg::*;
  import rtu_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tester results
  input  logic         result_valid,
  input  logic [2:0]   result_slot,
  input  logic [1:0]   result_child,
  input  logic         result_last,
  input  logic         result_leaf,
  input  logic [31:0]  result_reference,
  input  logic         result_hit,
  input  logic [31:0]  result_entry,
  input  logic [31:0]  result_exit,

  // room in the request queue
  input  logic         request_space,

  // fetch of the nearest hit
  output logic         dispatch_valid,
  output logic [2:0]   dispatch_slot,
  output logic [31:0]  dispatch_address,

  // node finished
  output logic         complete_valid,
  output logic [2:0]   complete_slot,
  output logic         complete_dispatched,

  // pushes onto the slot's stack
  output logic         push_valid,
  output logic [2:0]   push_slot,
  output logic         push_two,
  output logic         push_limit_seven,
  output stack_entry_t push_first,
  output stack_entry_t push_second
);

  // The hits of one node are kept nearest first. The nearest internal hit is
  // fetched at once when the node's last result arrives, and the others are
  // pushed two a cycle in the next two cycles. The next node's first result
  // can only land two cycles after the last one, and it rewrites entry 0 in
  // the cycle in which the last push reads it, so one bank is enough.

  stack_entry_t bank_q [4];
  logic [2:0]   bank_count_q;

  // order the new result among the hits so far
  stack_entry_t result_entry_full;
  logic [2:0]   held;
  logic [2:0]   nearer;
  logic [2:0]   position;
  logic [2:0]   count_new;

  assign result_entry_full = '{reference: result_reference, leaf: result_leaf, entry: result_entry, exit: result_exit};

  always_comb begin
    held = (result_child == 2'd0) ? 3'd0 : bank_count_q;
    for (int i = 0; i < 3; i++) begin
      nearer[i] = (3'(i) < held) && fp_less(result_entry, bank_q[i].entry);
    end
    position = held;
    for (int i = 2; i >= 0; i--) begin
      if (nearer[i]) begin
        position = 3'(i);
      end
    end
    count_new = held + 3'(result_hit);
  end

  // insert the hit
  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic load;

    assign load = result_valid && result_hit && (3'(i) >= position) && (3'(i) <= held);

    always_ff @(posedge clk) begin
      if (load) begin
        if (3'(i) == position) begin
          bank_q[i] <= result_entry_full;
        end else begin
          bank_q[i] <= bank_q[(i + 3) % 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count_q <= 3'd0;
    end else begin
      bank_count_q <= result_valid ? count_new : bank_count_q;
    end
  end

  // find the nearest hit of a finished node
  logic         finished;
  stack_entry_t nearest;
  logic         nearest_internal;

  always_comb begin
    finished = result_valid && result_last;
    if (result_hit && (position == 3'd0)) begin
      nearest = result_entry_full;
    end else begin
      nearest = bank_q[0];
    end
    nearest_internal = (count_new != 3'd0) && !nearest.leaf;
  end

  assign dispatch_valid = finished && nearest_internal && request_space;
  assign dispatch_slot = result_slot;
  assign dispatch_address = nearest.reference;

  assign complete_valid = finished;
  assign complete_slot = result_slot;
  assign complete_dispatched = dispatch_valid;

  // Push the hits farthest first. When the nearest hit is fetched at once it
  // is never pushed, so the others drop from a stack of seven. The stack then
  // ends as if all hits had been pushed onto eight entries and one popped.
  logic       pending_q;
  logic [2:0] slot_q;
  logic [1:0] high_q;
  logic       low_q;
  logic       limit_seven_q;
  logic       pending_more;
  logic       start;
  logic       pending_next;
  logic [2:0] slot_next;
  logic [1:0] high_next;
  logic       low_next;
  logic       limit_seven_next;

  always_comb begin
    pending_more = pending_q && ({1'b0, high_q} >= {2'b00, low_q} + 3'd2);
    start = finished && (count_new > 3'(dispatch_valid));
    pending_next = pending_more;
    slot_next = slot_q;
    high_next = high_q - 2'd2;
    low_next = low_q;
    limit_seven_next = limit_seven_q;
    if (start) begin
      pending_next = 1'b1;
      slot_next = result_slot;
      high_next = 2'(count_new - 3'd1);
      low_next = dispatch_valid;
      limit_seven_next = dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      slot_q <= 3'd0;
      high_q <= 2'd0;
      low_q <= 1'b0;
      limit_seven_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      slot_q <= slot_next;
      high_q <= high_next;
      low_q <= low_next;
      limit_seven_q <= limit_seven_next;
    end
  end

  assign push_valid = pending_q;
  assign push_slot = slot_q;
  assign push_two = high_q > {1'b0, low_q};
  assign push_limit_seven = limit_seven_q;
  assign push_first = bank_q[high_q];
  assign push_second = bank_q[high_q - 2'd1];

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // check that results never overtake the pushes
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && result_valid && (result_child != 2'd0)) begin
      assert (!pending_q)
      else $error("result of child %0d while pushes are pending", result_child);
    end
    if (reset_seen && rst_n && start) begin
      assert (!pending_more)
      else $error("node finished before the previous pushes");
    end
  end
`endif

endmodule
