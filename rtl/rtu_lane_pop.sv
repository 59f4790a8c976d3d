// Lane stack pop

module rtu_lane_pop
  import rtu_pkg::*;
  import rtu_lane_pkg::*;
  import rtu_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // slots
  input  logic         wants_pop [RAY_SLOTS],
  input  logic [31:0]  walk_tmin [RAY_SLOTS],
  input  logic [31:0]  last_exit [RAY_SLOTS],
  input  logic [8:0]   ray_id [RAY_SLOTS],
  input  logic         sticky [RAY_SLOTS],

  // pushes still to land
  input  logic         push_valid,
  input  logic [2:0]   push_slot,

  // stack read port
  output logic [2:0]   read_slot,
  input  stack_entry_t read_top,
  input  logic         read_empty,
  input  logic         read_overflow,
  input  logic [31:0]  read_dropped_min,

  // room downstream
  input  logic         record_space,
  input  logic         request_space,
  input  logic         request_taken,

  // outcome
  output logic         pop_leaf,
  output logic         pop_internal,
  output logic         pop_restart,
  output logic         pop_final,
  output logic [2:0]   pop_slot,
  output logic [31:0]  pop_exit,
  output logic         pop_dropped_below,

  output logic         request_valid,
  output logic [31:0]  request_address,

  output logic         record_valid,
  output logic         record_final,
  output logic [63:0]  record_data,

  output logic         slot_free
);

  // Stage 1 picks a slot and reads its top. Stage 2 acts on it, or drops the
  // attempt when the record or request queue is full. The slot then stays in
  // its pop state and is picked again later. A slot in stage 2 is not picked,
  // so stage 1 always reads a settled stack.

  logic         stage_valid_q;
  logic [2:0]   stage_slot_q;
  stack_entry_t stage_top_q;
  logic         stage_empty_q;
  logic         stage_overflow_q;
  logic         stage_restart_q;
  logic         stage_dropped_below_q;
  logic [2:0]   turn_q;

  // pick the next slot in turn
  logic       eligible [RAY_SLOTS];
  logic       pick_valid;
  logic [2:0] pick_slot;
  logic [2:0] turn_next;

  always_comb begin
    for (int s = 0; s < RAY_SLOTS; s++) begin
      eligible[s] = wants_pop[s];
      if (push_valid && (push_slot == 3'(s))) begin
        eligible[s] = 1'b0;
      end
      if (stage_valid_q && (stage_slot_q == 3'(s))) begin
        eligible[s] = 1'b0;
      end
    end
    pick_valid = 1'b0;
    pick_slot = 3'd0;
    for (int i = RAY_SLOTS - 1; i >= 0; i--) begin
      if (eligible[(int'(turn_q) + i) % RAY_SLOTS]) begin
        pick_valid = 1'b1;
        pick_slot = 3'((int'(turn_q) + i) % RAY_SLOTS);
      end
    end
    if (!pick_valid) begin
      turn_next = turn_q;
    end else if (int'(pick_slot) == RAY_SLOTS - 1) begin
      turn_next = 3'd0;
    end else begin
      turn_next = pick_slot + 3'd1;
    end
  end

  // read the picked slot
  logic restart_ready;
  logic dropped_below;

  assign read_slot = pick_slot;

  always_comb begin
    restart_ready = fp_greater(last_exit[pick_slot], walk_tmin[pick_slot]);
    dropped_below = fp_less(read_dropped_min, last_exit[pick_slot]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_slot_q <= 3'd0;
      stage_empty_q <= 1'b0;
      stage_overflow_q <= 1'b0;
      stage_restart_q <= 1'b0;
      stage_dropped_below_q <= 1'b0;
      turn_q <= 3'd0;
    end else begin
      stage_valid_q <= pick_valid;
      stage_slot_q <= pick_slot;
      stage_empty_q <= read_empty;
      stage_overflow_q <= read_overflow;
      stage_restart_q <= read_overflow && restart_ready;
      stage_dropped_below_q <= dropped_below;
      turn_q <= turn_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage_top_q <= read_top;
    end
  end

  // act on the popped entry
  logic is_restart;
  logic is_final;
  logic is_leaf;
  logic is_internal;
  logic incomplete;

  always_comb begin
    is_restart = stage_empty_q && stage_restart_q;
    is_final = stage_empty_q && !stage_restart_q;
    is_leaf = !stage_empty_q && stage_top_q.leaf;
    is_internal = !stage_empty_q && !stage_top_q.leaf;
    incomplete = stage_overflow_q || sticky[stage_slot_q];
  end

  assign pop_restart = stage_valid_q && is_restart;
  assign pop_final = stage_valid_q && is_final && record_space;
  assign pop_leaf = stage_valid_q && is_leaf && record_space;
  assign pop_internal = stage_valid_q && is_internal && request_space && !request_taken;
  assign pop_slot = stage_slot_q;
  assign pop_exit = stage_top_q.exit;
  assign pop_dropped_below = stage_dropped_below_q;

  assign request_valid = pop_internal;
  assign request_address = stage_top_q.reference;

  // form the record
  assign record_valid = pop_leaf || pop_final;
  assign record_final = is_final;

  always_comb begin
    if (is_final) begin
      record_data = {ray_id[stage_slot_q], FINAL_LEAF, 31'd0, incomplete};
    end else begin
      record_data = {ray_id[stage_slot_q], stage_top_q.reference[22:0], stage_top_q.entry};
    end
  end

  // pulse slot_free once the final record is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= pop_final;
    end
  end

endmodule
