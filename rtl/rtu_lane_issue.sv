// Lane tester feed

module rtu_lane_issue
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // node headers in arrival order
  input  logic        header_valid,
  input  logic [2:0]  header_slot,

  // node buffer read port
  output logic [2:0]  read_slot,
  output logic [1:0]  read_child,
  input  logic        read_present,
  input  logic [1:0]  read_last_child,
  input  logic [23:0] read_qlo,
  input  logic [23:0] read_qhi,
  input  logic        read_leaf,
  input  logic [31:0] read_reference,
  input  logic        read_setup_ready,
  input  logic [95:0] read_s,
  input  logic [95:0] read_c,

  // ray of each slot
  input  logic [95:0] direction [RAY_SLOTS],
  input  logic [31:0] walk_tmin [RAY_SLOTS],
  input  logic [31:0] tmax [RAY_SLOTS],

  // tester inputs, all from registers
  output logic        test_valid,
  output logic [2:0]  test_slot,
  output logic [1:0]  test_child,
  output logic        test_last,
  output logic [23:0] test_qlo,
  output logic [23:0] test_qhi,
  output logic        test_leaf,
  output logic [31:0] test_reference,
  output logic [95:0] test_s,
  output logic [95:0] test_c,
  output logic [2:0]  test_dir_sign,
  output logic [31:0] test_tmin,
  output logic [31:0] test_tmax
);

  // Nodes are tested whole and in the order of their headers. Setup results
  // and child beats come in that order too, so the oldest node is always the
  // first one that can be tested.

  localparam int COUNT_BITS = $clog2(RAY_SLOTS + 1);

  // queue of slots with a node to test
  logic [2:0]            queue_q [RAY_SLOTS];
  logic [COUNT_BITS-1:0] queue_count_q;
  logic [1:0]            child_q;

  assign read_slot = queue_q[0];
  assign read_child = child_q;

  // issue a child every other cycle
  logic issue;
  logic issue_last;

  always_comb begin
    issue = (queue_count_q != '0) && !test_valid && read_present && ((child_q != 2'd0) || read_setup_ready);
    issue_last = child_q == read_last_child;
  end

  // step the queue
  logic                  queue_pop;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic [COUNT_BITS-1:0] write_index;
  logic [1:0]            child_next;

  always_comb begin
    queue_pop = issue && issue_last;
    queue_count_next = queue_count_q + COUNT_BITS'(header_valid) - COUNT_BITS'(queue_pop);
    write_index = queue_count_q - COUNT_BITS'(queue_pop);
    if (queue_pop) begin
      child_next = 2'd0;
    end else if (issue) begin
      child_next = child_q + 2'd1;
    end else begin
      child_next = child_q;
    end
  end

  for (genvar i = 0; i < RAY_SLOTS; i++) begin : g_queue
    logic [2:0] entry_next;

    always_comb begin
      entry_next = queue_q[i];
      if (queue_pop && (i < RAY_SLOTS - 1)) begin
        entry_next = queue_q[(i + 1) % RAY_SLOTS];
      end
      if (header_valid && (write_index == COUNT_BITS'(i))) begin
        entry_next = header_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_q[i] <= 3'd0;
      end else begin
        queue_q[i] <= entry_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      child_q <= 2'd0;
      test_valid <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      child_q <= child_next;
      test_valid <= issue;
    end
  end

  // load the child
  always_ff @(posedge clk) begin
    if (issue) begin
      test_slot <= read_slot;
      test_child <= child_q;
      test_last <= issue_last;
      test_qlo <= read_qlo;
      test_qhi <= read_qhi;
      test_leaf <= read_leaf;
      test_reference <= read_reference;
    end
  end

  // load the node's operands with its first child
  logic [2:0] head_dir_sign;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      head_dir_sign[axis] = direction[read_slot][32 * axis + 31];
    end
  end

  always_ff @(posedge clk) begin
    if (issue && (child_q == 2'd0)) begin
      test_s <= read_s;
      test_c <= read_c;
      test_dir_sign <= head_dir_sign;
      test_tmin <= walk_tmin[read_slot];
      test_tmax <= tmax[read_slot];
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

  // check the queue
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && header_valid) begin
      assert (queue_count_q != COUNT_BITS'(RAY_SLOTS))
      else $error("tester queue overflow");
    end
  end
`endif

endmodule
