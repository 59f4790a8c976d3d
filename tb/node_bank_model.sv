// Node-cache bank model

`timescale 1ns/1ps

module node_bank_model #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // lane port
  input  logic         req_valid,
  input  logic [31:0]  req_addr,
  input  logic [2:0]   req_tag,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [2:0]   rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic         rsp_ready,

  // beat shown on rsp_data, read from the scene by the bench top
  output int           rsp_index,
  output logic         rsp_child,

  // scene window
  input  logic [31:0]  node_base,
  input  int           node_beats,
  input  int           forbidden_index,

  // response timing
  input  int           latency_min,
  input  int           latency_max,
  input  int           stall_percent,
  input  int           gap_percent,
  input  logic         freeze,

  // counters
  output int           child_beats,
  output int           outstanding,
  output int           error_count
);

  localparam int TAGS = 8;

  typedef enum logic [1:0] {
    TAG_IDLE,
    TAG_WAITING,
    TAG_SENDING
  } tag_state_t;

  tag_state_t tag_state [TAGS];
  int tag_index [TAGS];
  longint tag_due [TAGS];
  longint tag_order [TAGS];

  longint cycle = 0;
  longint request_sequence = 0;
  logic sending = 1'b0;
  logic [2:0] sending_tag = 3'd0;
  int beat = 0;
  int beats_total = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = 3'd0;
    rsp_index = 0;
    rsp_child = 1'b0;
    child_beats = 0;
    outstanding = 0;
    error_count = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_state[tag] = TAG_IDLE;
      tag_index[tag] = 0;
      tag_due[tag] = 0;
      tag_order[tag] = 0;
    end
  end

  task automatic report(input string message);
    $display("ERROR %0.3f ns node bank %02d: %s", $realtime, LANE, message);
    error_count <= error_count + 1;
  endtask

  // pick the waiting tag to answer next
  function automatic int due_tag();
    int choice;
    int candidates;
    choice = -1;
    candidates = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_WAITING && tag_due[tag] <= cycle) begin
        candidates++;

        // answer in request order at a fixed latency, in any order otherwise
        if (latency_min == latency_max) begin
          if (choice < 0 || tag_order[tag] < tag_order[choice])
            choice = tag;
        end else if ($urandom_range(candidates - 1) == 0) begin
          choice = tag;
        end
      end
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    logic holding;
    int next_tag;
    int index;
    int busy;
    logic [31:0] offset;

    cycle++;

    // drop every response in flight while in reset
    if (rst_n !== 1'b1) begin
      for (int tag = 0; tag < TAGS; tag++)
        tag_state[tag] = TAG_IDLE;
      sending = 1'b0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_child <= 1'b0;
      outstanding <= 0;
    end else begin
      holding = rsp_valid;

      // count the beat taken by the lane
      if (rsp_valid && rsp_ready) begin
        holding = 1'b0;
        if (beat == 0) begin
          beats_total = int'(rsp_data[121:120]) + 2;
        end else begin
          child_beats <= child_beats + 1;
        end
        beat++;
        if (beat == beats_total) begin
          tag_state[sending_tag] = TAG_IDLE;
          sending = 1'b0;
        end
      end

      // accept a request
      if (req_valid === 1'b1 && req_ready) begin
        offset = req_addr - node_base;
        if (tag_state[req_tag] != TAG_IDLE) begin
          report($sformatf("request for tag %0d while its previous node is outstanding", req_tag));
        end else if (offset >= 32'(node_beats)) begin
          report($sformatf("address %08h out of range (base %08h, %0d beats)", req_addr, node_base, node_beats));
        end else if (int'(offset) == forbidden_index) begin
          report($sformatf("address %08h fetches the root written before the last configuration", req_addr));
        end else begin
          tag_state[req_tag] = TAG_WAITING;
          tag_index[req_tag] = int'(offset);
          tag_due[req_tag] = cycle + longint'($urandom_range(latency_max, latency_min)) - 1;
          tag_order[req_tag] = request_sequence;
          request_sequence++;
        end
      end

      // present the next beat unless one is still held
      if (!holding) begin
        if (!sending) begin
          next_tag = due_tag();
          if (next_tag >= 0) begin
            sending = 1'b1;
            sending_tag = 3'(next_tag);
            tag_state[next_tag] = TAG_SENDING;
            beat = 0;
            beats_total = 1;
          end
        end

        if (sending && $urandom_range(99) >= gap_percent) begin
          index = tag_index[sending_tag] + beat;
          if (index >= node_beats) begin
            report($sformatf("node at beat %0d runs past the scene", tag_index[sending_tag]));
            index = 0;
          end
          rsp_valid <= 1'b1;
          rsp_tag <= sending_tag;
          rsp_index <= index;
          rsp_child <= beat != 0;
        end else begin
          rsp_valid <= 1'b0;
          rsp_child <= 1'b0;
        end
      end

      // stall requests at random
      req_ready <= !freeze && $urandom_range(99) >= stall_percent;

      busy = 0;
      for (int tag = 0; tag < TAGS; tag++)
        busy += int'(tag_state[tag] != TAG_IDLE);
      outstanding <= busy;
    end
  end

endmodule
