// Lane node responses

module rtu_lane_response
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // response beats from the input register
  input  logic         rsp_valid,
  input  logic [2:0]   rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic [31:0]  node_base,

  // ray of each slot
  input  logic [95:0]  origin [RAY_SLOTS],
  input  logic [95:0]  direction [RAY_SLOTS],

  // node setup
  output logic         setup_in_valid,
  output logic [2:0]   setup_in_slot,
  output logic [95:0]  setup_in_p,
  output logic [23:0]  setup_in_e,
  output logic [95:0]  setup_in_origin,
  output logic [95:0]  setup_in_dir,
  input  logic         setup_out_valid,
  input  logic [2:0]   setup_out_slot,
  input  logic [95:0]  setup_out_s,
  input  logic [95:0]  setup_out_c,

  // header arrived
  output logic         header_valid,
  output logic [2:0]   header_slot,

  // read port for the tester feed
  input  logic [2:0]   read_slot,
  input  logic [1:0]   read_child,
  output logic         read_present,
  output logic [1:0]   read_last_child,
  output logic [23:0]  read_qlo,
  output logic [23:0]  read_qhi,
  output logic         read_leaf,
  output logic [31:0]  read_reference,
  output logic         read_setup_ready,
  output logic [95:0]  read_s,
  output logic [95:0]  read_c
);

  // follow the beats of the current node
  logic [2:0] remaining_q;
  logic [1:0] child_q;
  logic [2:0] slot_q;
  logic       is_header;
  logic       is_child;
  logic [1:0] header_last_child;
  logic [2:0] remaining_next;
  logic [1:0] child_next;
  logic [2:0] slot_next;

  always_comb begin
    is_header = rsp_valid && (remaining_q == 3'd0);
    is_child = rsp_valid && (remaining_q != 3'd0);
    header_last_child = rsp_data[121:120];
    remaining_next = remaining_q;
    child_next = child_q;
    slot_next = slot_q;
    if (is_header) begin
      remaining_next = {1'b0, header_last_child} + 3'd1;
      child_next = 2'd0;
      slot_next = rsp_tag;
    end
    if (is_child) begin
      remaining_next = remaining_q - 3'd1;
      child_next = child_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 3'd0;
      child_q <= 2'd0;
      slot_q <= 3'd0;
    end else begin
      remaining_q <= remaining_next;
      child_q <= child_next;
      slot_q <= slot_next;
    end
  end

  // start the node setup on the header
  assign setup_in_valid = is_header;
  assign setup_in_slot = rsp_tag;
  assign setup_in_p = rsp_data[95:0];
  assign setup_in_e = rsp_data[119:96];
  assign setup_in_origin = origin[rsp_tag];
  assign setup_in_dir = direction[rsp_tag];

  assign header_valid = is_header;
  assign header_slot = rsp_tag;

  // form the child's node address once, on arrival
  logic [31:0] child_reference;

  assign child_reference = rsp_data[48] ? rsp_data[95:64] : node_base + rsp_data[95:64];

  // per-slot node buffers
  logic [1:0]  last_child_q [RAY_SLOTS];
  logic [2:0]  received_q [RAY_SLOTS];
  logic        setup_ready_q [RAY_SLOTS];
  logic [95:0] s_q [RAY_SLOTS];
  logic [95:0] c_q [RAY_SLOTS];
  logic [23:0] qlo_q [RAY_SLOTS][4];
  logic [23:0] qhi_q [RAY_SLOTS][4];
  // Pack the one-bit leaf flags per slot. As an array of bits, flop leaf_q[s][k] would
  // hold child k in one netlist and bit k of the slot's word (child 3 - k) in another.
  logic [3:0]  leaf_q [RAY_SLOTS];
  logic [31:0] reference_q [RAY_SLOTS][4];

  for (genvar s = 0; s < RAY_SLOTS; s++) begin : g_slot
    logic       header_this;
    logic       child_this;
    logic       setup_this;
    logic [1:0] last_child_next;
    logic [2:0] received_next;
    logic       setup_ready_next;

    assign header_this = is_header && (rsp_tag == 3'(s));
    assign child_this = is_child && (slot_q == 3'(s));
    assign setup_this = setup_out_valid && (setup_out_slot == 3'(s));

    // count beats and note the setup result
    always_comb begin
      last_child_next = header_this ? header_last_child : last_child_q[s];
      received_next = received_q[s];
      setup_ready_next = setup_ready_q[s];
      if (header_this) begin
        received_next = 3'd0;
        setup_ready_next = 1'b0;
      end
      if (child_this) begin
        received_next = received_q[s] + 3'd1;
      end
      if (setup_this) begin
        setup_ready_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_child_q[s] <= 2'd0;
        received_q[s] <= 3'd0;
        setup_ready_q[s] <= 1'b0;
      end else begin
        last_child_q[s] <= last_child_next;
        received_q[s] <= received_next;
        setup_ready_q[s] <= setup_ready_next;
      end
    end

    // keep s and c
    always_ff @(posedge clk) begin
      if (setup_this) begin
        s_q[s] <= setup_out_s;
        c_q[s] <= setup_out_c;
      end
    end

    // keep the child beats
    for (genvar k = 0; k < 4; k++) begin : g_child
      logic write;

      assign write = child_this && (child_q == 2'(k));

      always_ff @(posedge clk) begin
        if (write) begin
          qlo_q[s][k] <= rsp_data[23:0];
          qhi_q[s][k] <= rsp_data[47:24];
          leaf_q[s][k] <= rsp_data[48];
          reference_q[s][k] <= child_reference;
        end
      end
    end
  end

  // read one child and its node's s and c, taking a setup result in flight
  logic setup_bypass;

  always_comb begin
    setup_bypass = setup_out_valid && (setup_out_slot == read_slot);
    read_present = received_q[read_slot] > {1'b0, read_child};
    read_last_child = last_child_q[read_slot];
    read_qlo = qlo_q[read_slot][read_child];
    read_qhi = qhi_q[read_slot][read_child];
    read_leaf = leaf_q[read_slot][read_child];
    read_reference = reference_q[read_slot][read_child];
    read_setup_ready = setup_ready_q[read_slot] || setup_bypass;
    read_s = setup_bypass ? setup_out_s : s_q[read_slot];
    read_c = setup_bypass ? setup_out_c : c_q[read_slot];
  end

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // check that the beats of a node keep their tag
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && is_child) begin
      assert (rsp_tag == slot_q)
      else $error("child beat with tag %0d inside the node of slot %0d", rsp_tag, slot_q);
    end
  end
`endif

endmodule
