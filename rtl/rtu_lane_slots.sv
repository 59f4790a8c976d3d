// Lane ray slots

module rtu_lane_slots
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // refill beats from the input register
  input  logic        refill_valid,
  input  logic [1:0]  refill_beat,
  input  logic [8:0]  refill_ray_id,
  input  logic [63:0] refill_data,

  // root request granted
  input  logic        root_grant_valid,
  input  logic [2:0]  root_grant_slot,

  // node tested
  input  logic        complete_valid,
  input  logic [2:0]  complete_slot,
  input  logic        complete_dispatched,

  // pop outcome
  input  logic        pop_leaf,
  input  logic        pop_internal,
  input  logic        pop_restart,
  input  logic        pop_final,
  input  logic [2:0]  pop_slot,
  input  logic [31:0] pop_exit,
  input  logic        pop_dropped_below,

  // stack reset for a new ray
  output logic        clear_valid,
  output logic [2:0]  clear_slot,

  // slot contents
  output logic        wants_root [RAY_SLOTS],
  output logic        wants_pop [RAY_SLOTS],
  output logic [95:0] origin [RAY_SLOTS],
  output logic [95:0] direction [RAY_SLOTS],
  output logic [31:0] tmax [RAY_SLOTS],
  output logic [31:0] walk_tmin [RAY_SLOTS],
  output logic [31:0] last_exit [RAY_SLOTS],
  output logic [8:0]  ray_id [RAY_SLOTS],
  output logic        sticky [RAY_SLOTS],
  output logic        idle
);

  // slot states
  localparam logic [2:0] EMPTY = 3'd0;
  localparam logic [2:0] ROOT = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] POP = 3'd4;

  logic [2:0] state_q [RAY_SLOTS];
  logic [2:0] refill_slot_q;
  logic [2:0] target_slot;
  logic       target_found;
  logic [2:0] write_slot;

  // pick the lowest empty slot for beat 0
  always_comb begin
    target_found = 1'b0;
    target_slot = 3'd0;
    for (int s = RAY_SLOTS - 1; s >= 0; s--) begin
      if (state_q[s] == EMPTY) begin
        target_found = 1'b1;
        target_slot = 3'(s);
      end
    end
  end

  always_comb begin
    if (refill_beat == 2'd0) begin
      write_slot = target_slot;
    end else begin
      write_slot = refill_slot_q;
    end
  end

  // remember the slot for beats 1 to 3
  logic [2:0] refill_slot_next;

  assign refill_slot_next = (refill_valid && (refill_beat == 2'd0)) ? target_slot : refill_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_slot_q <= 3'd0;
    end else begin
      refill_slot_q <= refill_slot_next;
    end
  end

  assign clear_valid = refill_valid && (refill_beat == 2'd0);
  assign clear_slot = target_slot;

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    logic        write_this;
    logic        beat_first;
    logic        beat_last;
    logic        root_this;
    logic        complete_this;
    logic        pop_this;
    logic [2:0]  state_next;
    logic        sticky_next;
    logic        sticky_q;
    logic [95:0] origin_q;
    logic [95:0] direction_q;
    logic [31:0] tmax_q;
    logic [31:0] walk_tmin_q;
    logic [31:0] last_exit_q;
    logic [8:0]  ray_id_q;

    // decode events for this slot
    assign write_this = refill_valid && (write_slot == 3'(s));
    assign beat_first = write_this && (refill_beat == 2'd0);
    assign beat_last = write_this && (refill_beat == 2'd3);
    assign root_this = root_grant_valid && (root_grant_slot == 3'(s));
    assign complete_this = complete_valid && (complete_slot == 3'(s));
    assign pop_this = pop_slot == 3'(s);

    // step the slot state
    always_comb begin
      state_next = state_q[s];
      // The root fetch starts with beat 0. Its header cannot reach setup before
      // beat 2 is written, nor the tester before beat 3.
      if (beat_first) begin
        state_next = ROOT;
      end
      if (root_this) begin
        state_next = WAIT;
      end
      if (complete_this) begin
        state_next = complete_dispatched ? WAIT : POP;
      end
      if (pop_this && pop_internal) begin
        state_next = WAIT;
      end
      if (pop_this && pop_restart) begin
        state_next = ROOT;
      end
      if (pop_this && pop_final) begin
        state_next = EMPTY;
      end
    end

    always_comb begin
      sticky_next = sticky_q;
      if (beat_first) begin
        sticky_next = 1'b0;
      end
      if (pop_this && pop_restart) begin
        sticky_next = sticky_q || pop_dropped_below;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[s] <= EMPTY;
        sticky_q <= 1'b0;
      end else begin
        state_q[s] <= state_next;
        sticky_q <= sticky_next;
      end
    end

    // write the ray beats
    always_ff @(posedge clk) begin
      if (beat_first) begin
        origin_q[63:0] <= refill_data;
        ray_id_q <= refill_ray_id;
      end
      if (write_this && (refill_beat == 2'd1)) begin
        origin_q[95:64] <= refill_data[31:0];
        direction_q[31:0] <= refill_data[63:32];
      end
      if (write_this && (refill_beat == 2'd2)) begin
        direction_q[95:32] <= refill_data;
      end
      if (beat_last) begin
        tmax_q <= refill_data[63:32];
      end
    end

    // load tmin at refill and the last exit at restart
    always_ff @(posedge clk) begin
      if (beat_last) begin
        walk_tmin_q <= refill_data[31:0];
      end else if (pop_this && pop_restart) begin
        walk_tmin_q <= last_exit_q;
      end
    end

    // track the exit of the last leaf
    always_ff @(posedge clk) begin
      if (beat_last) begin
        last_exit_q <= refill_data[31:0];
      end else if (pop_this && pop_leaf) begin
        last_exit_q <= pop_exit;
      end
    end

    assign wants_root[s] = state_q[s] == ROOT;
    assign wants_pop[s] = state_q[s] == POP;
    assign origin[s] = origin_q;
    assign direction[s] = direction_q;
    assign tmax[s] = tmax_q;
    assign walk_tmin[s] = walk_tmin_q;
    assign last_exit[s] = last_exit_q;
    assign ray_id[s] = ray_id_q;
    assign sticky[s] = sticky_q;
  end

  // report a lane without rays
  always_comb begin
    idle = 1'b1;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (state_q[s] != EMPTY) begin
        idle = 1'b0;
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

  // check the refill protocol
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && refill_valid && (refill_beat == 2'd0)) begin
      assert (target_found)
      else $error("refill beat 0 with no empty slot");
    end
  end

  refill_beats_in_sequence: assert property (
    @(posedge clk) reset_seen && rst_n && refill_valid && (refill_beat != 2'd0)
      |-> $past(refill_valid) && (refill_beat == $past(refill_beat) + 2'd1)
  ) else $error("refill beat %0d out of sequence", refill_beat);
`endif

endmodule
