// Lane traversal stacks

module rtu_lane_stack
  import rtu_pkg::*;
  import rtu_lane_pkg::*;
  import rtu_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // new ray
  input  logic         clear_valid,
  input  logic [2:0]   clear_slot,

  // restart from the root
  input  logic         restart_valid,
  input  logic [2:0]   restart_slot,

  // push one or two entries, the farther first
  input  logic         push_valid,
  input  logic [2:0]   push_slot,
  input  logic         push_two,
  input  logic         push_limit_seven,
  input  stack_entry_t push_first,
  input  stack_entry_t push_second,

  // remove the top
  input  logic         pop_valid,
  input  logic [2:0]   pop_slot,

  // read the top of one slot
  input  logic [2:0]   read_slot,
  output stack_entry_t read_top,
  output logic         read_empty,
  output logic         read_overflow,
  output logic [31:0]  read_dropped_min
);

  // Each slot's stack is a circular buffer. The bottom sits at base and a
  // drop of the deepest entry only advances base. Even and odd positions load
  // from their own bus, so two consecutive pushes need no per-entry select.

  stack_entry_t entry_q [RAY_SLOTS][STACK_DEPTH];
  logic [2:0]   base_q [RAY_SLOTS];
  logic [3:0]   count_q [RAY_SLOTS];
  logic         overflow_q [RAY_SLOTS];
  logic [31:0]  dropped_min_q [RAY_SLOTS];

  // place the pushes
  logic [2:0]   push_base;
  logic [3:0]   push_count;
  logic [3:0]   limit;
  logic         drop_first;
  logic         drop_second;
  logic [3:0]   count_after_first;
  logic [3:0]   count_after;
  logic [2:0]   base_after;
  logic [2:0]   write_first;
  logic [2:0]   write_second;

  always_comb begin
    push_base = base_q[push_slot];
    push_count = count_q[push_slot];
    limit = push_limit_seven ? 4'd7 : 4'd8;
    drop_first = push_count >= limit;
    count_after_first = drop_first ? push_count : push_count + 4'd1;
    drop_second = push_two && (count_after_first >= limit);
    if (!push_two || drop_second) begin
      count_after = count_after_first;
    end else begin
      count_after = count_after_first + 4'd1;
    end
    base_after = push_base + 3'(drop_first) + 3'(drop_second);
    write_first = push_base + push_count[2:0];
    write_second = write_first + 3'd1;
  end

  // route the pushes to the even and odd buses
  stack_entry_t bus_even;
  stack_entry_t bus_odd;

  always_comb begin
    if (write_first[0]) begin
      bus_even = push_second;
      bus_odd = push_first;
    end else begin
      bus_even = push_first;
      bus_odd = push_second;
    end
  end

  // read the one or two entries that a push drops
  logic [31:0] even_bottom;
  logic [31:0] odd_bottom;
  logic [31:0] bottom_low;
  logic [31:0] bottom_high;
  logic        drop_low;
  logic        drop_high;

  // Of base and base + 1 one is even and one is odd, so each parity half has
  // a one-hot select. Each slot decodes its own base, and only the final slot
  // select waits for the push slot.
  always_comb begin
    even_bottom = '0;
    odd_bottom = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      for (int p = 0; p < STACK_DEPTH; p++) begin
        if ((push_slot == 3'(s)) && ((base_q[s] == 3'(p)) || (3'(base_q[s] + 3'd1) == 3'(p)))) begin
          if (p % 2 == 0) begin
            even_bottom |= entry_q[s][p].entry;
          end else begin
            odd_bottom |= entry_q[s][p].entry;
          end
        end
      end
    end
    bottom_low = push_base[0] ? odd_bottom : even_bottom;
    bottom_high = push_base[0] ? even_bottom : odd_bottom;
    drop_low = push_valid && (drop_first || drop_second);
    drop_high = push_valid && drop_first && drop_second;
  end

  // fold the dropped entries into the minimum, comparing all pairs at once
  logic [31:0] push_dropped_min;
  logic        low_below;
  logic        high_below;
  logic        high_below_low;
  logic        take_low;
  logic        take_high;
  logic [31:0] dropped_min_next;

  always_comb begin
    push_dropped_min = dropped_min_q[push_slot];
    low_below = fp_less(bottom_low, push_dropped_min);
    high_below = fp_less(bottom_high, push_dropped_min);
    high_below_low = fp_less(bottom_high, bottom_low);
    take_low = drop_low && low_below;
    take_high = drop_high && (take_low ? high_below_low : high_below);
    if (take_high) begin
      dropped_min_next = bottom_high;
    end else if (take_low) begin
      dropped_min_next = bottom_low;
    end else begin
      dropped_min_next = push_dropped_min;
    end
  end

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    logic       clear_this;
    logic       restart_this;
    logic       push_this;
    logic       pop_this;
    logic [2:0] base_next;
    logic [3:0] count_next;
    logic       overflow_next;

    assign clear_this = clear_valid && (clear_slot == 3'(s));
    assign restart_this = restart_valid && (restart_slot == 3'(s));
    assign push_this = push_valid && (push_slot == 3'(s));
    assign pop_this = pop_valid && (pop_slot == 3'(s));

    // step the pointers
    always_comb begin
      base_next = base_q[s];
      count_next = count_q[s];
      overflow_next = overflow_q[s];
      if (clear_this) begin
        base_next = 3'd0;
        count_next = 4'd0;
        overflow_next = 1'b0;
      end
      if (restart_this) begin
        overflow_next = 1'b0;
      end
      if (push_this) begin
        base_next = base_after;
        count_next = count_after;
        overflow_next = overflow_q[s] || drop_low;
      end
      if (pop_this) begin
        count_next = count_q[s] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        base_q[s] <= 3'd0;
        count_q[s] <= 4'd0;
        overflow_q[s] <= 1'b0;
      end else begin
        base_q[s] <= base_next;
        count_q[s] <= count_next;
        overflow_q[s] <= overflow_next;
      end
    end

    // keep the smallest dropped entry distance of the walk
    always_ff @(posedge clk) begin
      if (clear_this || restart_this) begin
        dropped_min_q[s] <= DISTANCE_INFINITY;
      end else if (push_this && drop_low) begin
        dropped_min_q[s] <= dropped_min_next;
      end
    end

    // write the entries
    for (genvar p = 0; p < STACK_DEPTH; p++) begin : g_entry
      logic write_this;

      assign write_this = push_this && ((write_first == 3'(p)) || (push_two && (write_second == 3'(p))));

      always_ff @(posedge clk) begin
        if (write_this) begin
          entry_q[s][p] <= (p % 2 == 0) ? bus_even : bus_odd;
        end
      end
    end
  end

  // read the top, each slot decoding its own top position
  logic [2:0] top_position [RAY_SLOTS];

  always_comb begin
    for (int s = 0; s < RAY_SLOTS; s++) begin
      top_position[s] = base_q[s] + count_q[s][2:0] - 3'd1;
    end
    read_top = '0;
    read_empty = 1'b0;
    read_overflow = 1'b0;
    read_dropped_min = '0;
    for (int s = 0; s < RAY_SLOTS; s++) begin
      if (read_slot == 3'(s)) begin
        read_empty = count_q[s] == 4'd0;
        read_overflow = overflow_q[s];
        read_dropped_min = dropped_min_q[s];
      end
      for (int p = 0; p < STACK_DEPTH; p++) begin
        if ((read_slot == 3'(s)) && (top_position[s] == 3'(p))) begin
          read_top |= entry_q[s][p];
        end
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

  // check that one slot sees one operation at a time
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && push_valid && pop_valid) begin
      assert (push_slot != pop_slot)
      else $error("push and pop of slot %0d in one cycle", push_slot);
    end
    if (reset_seen && rst_n && pop_valid) begin
      assert (count_q[pop_slot] != 4'd0)
      else $error("pop of the empty stack of slot %0d", pop_slot);
    end
  end
`endif

endmodule
