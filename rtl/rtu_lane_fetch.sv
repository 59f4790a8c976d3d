// Lane node requests

module rtu_lane_fetch
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // root fetches
  input  logic [31:0] root_address,
  input  logic        wants_root [RAY_SLOTS],
  output logic        root_grant_valid,
  output logic [2:0]  root_grant_slot,

  // nearest hit of a finished node
  input  logic        dispatch_valid,
  input  logic [2:0]  dispatch_slot,
  input  logic [31:0] dispatch_address,

  // internal node popped
  input  logic        pop_valid,
  input  logic [2:0]  pop_slot,
  input  logic [31:0] pop_address,

  // a node finishes this cycle
  input  logic        request_taken,

  // room for one more request, from registered state
  output logic        request_space,

  // node request port
  output logic        node_req_valid,
  output logic [31:0] node_req_addr,
  output logic [2:0]  node_req_tag,
  input  logic        node_req_ready
);

  // A dispatch can only come in a cycle in which a node finishes, and pops
  // and root fetches wait in those cycles, so at most one request enters the
  // queue in a cycle without a priority path from the tester results.

  // pick the lowest slot waiting for its root
  logic       root_valid;
  logic [2:0] root_slot;

  always_comb begin
    root_valid = 1'b0;
    root_slot = 3'd0;
    for (int s = RAY_SLOTS - 1; s >= 0; s--) begin
      if (wants_root[s]) begin
        root_valid = 1'b1;
        root_slot = 3'(s);
      end
    end
  end

  assign root_grant_valid = root_valid && request_space && !request_taken && !pop_valid;
  assign root_grant_slot = root_slot;

  // choose the request that enters the queue
  logic        enqueue;
  logic [31:0] enqueue_address;
  logic [2:0]  enqueue_tag;

  always_comb begin
    enqueue = dispatch_valid || pop_valid || root_grant_valid;
    if (dispatch_valid) begin
      enqueue_address = dispatch_address;
      enqueue_tag = dispatch_slot;
    end else if (pop_valid) begin
      enqueue_address = pop_address;
      enqueue_tag = pop_slot;
    end else begin
      enqueue_address = root_address;
      enqueue_tag = root_slot;
    end
  end

  // two-entry queue whose head drives the port
  logic [1:0]  count_q;
  logic [31:0] tail_address_q;
  logic [2:0]  tail_tag_q;
  logic        dequeue;
  logic [1:0]  count_next;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;

  always_comb begin
    dequeue = node_req_valid && node_req_ready;
    count_next = count_q + 2'(enqueue) - 2'(dequeue);
    head_from_tail = (count_q == 2'd2) && dequeue;
    head_load = head_from_tail || (enqueue && ((count_q == 2'd0) || ((count_q == 2'd1) && dequeue)));
    tail_load = enqueue && (count_q == 2'd1) && !dequeue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      node_req_valid <= 1'b0;
    end else begin
      count_q <= count_next;
      node_req_valid <= count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      node_req_addr <= head_from_tail ? tail_address_q : enqueue_address;
      node_req_tag <= head_from_tail ? tail_tag_q : enqueue_tag;
    end
    if (tail_load) begin
      tail_address_q <= enqueue_address;
      tail_tag_q <= enqueue_tag;
    end
  end

  assign request_space = count_q != 2'd2;

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // check the queue and the one-request-a-cycle rule
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(enqueue && (count_q == 2'd2)))
      else $error("node request queue overflow");
      assert (32'(dispatch_valid) + 32'(pop_valid) + 32'(root_grant_valid) <= 1)
      else $error("two node requests in one cycle");
    end
  end
`endif

endmodule
