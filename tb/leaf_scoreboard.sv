// Leaf port monitor and scoreboard

`timescale 1ns/1ps

module leaf_scoreboard #(
  parameter int MAX_RAYS = 4096,
  parameter int MAX_RECORDS = 65536
) (
  input  logic        clk,
  input  logic        rst_n,

  // ray port, with the case index of the offered ray
  input  logic        ray_valid,
  input  logic        ray_ready,
  input  int          ray_index,

  // leaf port
  input  logic        leaf_valid,
  input  logic [63:0] leaf_data,
  output logic        leaf_ready,
  input  int          ready_percent,

  // counters since the last clk reset, except lost and errors
  output int          accepted_count,
  output int          finished_count,
  output int          record_count,
  output int          lost_count,
  output longint      box_tests,
  output int          error_count
);

  localparam logic [22:0] FINAL_REFERENCE = 23'h7FFFFF;
  localparam int IDS = 512;

  logic [63:0] expect_memory [0:MAX_RECORDS-1];
  logic [63:0] index_memory [0:MAX_RAYS-1];

  // case indices of the rays that hold each ray ID, oldest first
  int pending [IDS][$];
  int progress [IDS];

  logic reset_seen = 1'b0;
  logic armed = 1'b0;
  logic held_valid = 1'b0;
  logic [63:0] held_data = '0;

  initial begin
    leaf_ready = 1'b0;
    accepted_count = 0;
    finished_count = 0;
    record_count = 0;
    lost_count = 0;
    box_tests = 0;
    error_count = 0;
    for (int id = 0; id < IDS; id++)
      progress[id] = 0;
  end

  task automatic load(input string directory);
    $readmemh({directory, "/expect.hex"}, expect_memory);
    $readmemh({directory, "/index.hex"}, index_memory);
  endtask

  task automatic report(input string message);
    $display("ERROR %0.3f ns leaf port: %s", $realtime, message);
    error_count <= error_count + 1;
  endtask

  function automatic string describe(input logic [63:0] record);
    if (record[54:32] == FINAL_REFERENCE)
      return $sformatf("%016h (final, flag %0d)", record, record[0]);
    return $sformatf("%016h (leaf %06h at %08h)", record, record[54:32], record[31:0]);
  endfunction

  // compare one record with the next expected record of its ray
  task automatic check_record(input logic [63:0] record);
    int id;
    int ray;
    int first;
    int count;
    int position;
    logic [63:0] expected;

    id = int'(record[63:55]);
    if (pending[id].size() == 0) begin
      report($sformatf("record %s for ray ID %0d, which has no ray in flight", describe(record), id));
      return;
    end

    ray = pending[id][0];
    first = int'(index_memory[ray][63:32]);
    count = int'(index_memory[ray][31:16]);
    position = progress[id];
    expected = expect_memory[first + position];
    if (position >= count) begin
      report($sformatf("ray %0d (ID %0d): record %s after its final record", ray, id, describe(record)));
    end else if (record[54:0] !== expected[54:0]) begin
      report($sformatf("ray %0d (ID %0d) record %0d of %0d: expected %s, seen %s", ray, id, position, count, describe(expected), describe(record)));
    end

    // retire the ray on its final record
    if (record[54:32] == FINAL_REFERENCE) begin
      if (position != count - 1)
        report($sformatf("ray %0d (ID %0d): final record after %0d of %0d records", ray, id, position, count - 1));
      void'(pending[id].pop_front());
      progress[id] = 0;
      finished_count <= finished_count + 1;
      box_tests <= box_tests + longint'(index_memory[ray][15:0]);
    end else begin
      progress[id] = position + 1;
    end
  endtask

  always @(posedge clk) begin
    int lost;

    // forget rays in flight once a clk reset ends
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      reset_seen <= 1'b0;
      armed <= 1'b1;
      lost = 0;
      for (int id = 0; id < IDS; id++) begin
        lost += pending[id].size();
        pending[id].delete();
        progress[id] = 0;
      end
      lost_count <= lost_count + lost;
      accepted_count <= 0;
      finished_count <= 0;
      record_count <= 0;
      box_tests <= 0;
    end

    // hold an offered record until it is taken
    if (rst_n === 1'b1 && held_valid && !(leaf_valid === 1'b1 && leaf_data === held_data))
      report($sformatf("record %016h withdrawn before it was taken", held_data));
    held_valid <= rst_n === 1'b1 && leaf_valid === 1'b1 && !leaf_ready;
    held_data <= leaf_data;

    // check a record taken, once the first reset has been released
    if (armed && leaf_valid === 1'b1 && leaf_ready) begin
      record_count <= record_count + 1;
      check_record(leaf_data);
    end

    // note a ray taken, with ID from its arrival order
    if (ray_valid && ray_ready === 1'b1 && !(rst_n === 1'b1 && reset_seen)) begin
      pending[accepted_count % IDS].push_back(ray_index);
      accepted_count <= accepted_count + 1;
    end

    leaf_ready <= armed && $urandom_range(99) < ready_percent;
  end

endmodule
