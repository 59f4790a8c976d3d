// Lane record queue

module rtu_lane_record
  import rtu_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // records from the pop unit
  input  logic        record_valid,
  input  logic        record_final,
  input  logic [63:0] record_data,
  output logic        record_space,

  // record port
  output logic        leaf_valid,
  output logic        leaf_final,
  output logic [63:0] leaf_data,
  input  logic        leaf_taken
);

  localparam int DEPTH = RECORD_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [64:0]           queue_q [DEPTH];
  logic [COUNT_BITS-1:0] count_q;

  // move the head to the output register when it is free or taken
  logic                  output_free;
  logic                  dequeue;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] write_index;

  always_comb begin
    output_free = !leaf_valid || leaf_taken;
    dequeue = output_free && (count_q != '0);
    count_next = count_q + COUNT_BITS'(record_valid) - COUNT_BITS'(dequeue);
    write_index = count_q - COUNT_BITS'(dequeue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      leaf_valid <= 1'b0;
      leaf_final <= 1'b0;
    end else begin
      count_q <= count_next;
      leaf_valid <= output_free ? (count_q != '0) : leaf_valid;
      leaf_final <= dequeue ? queue_q[0][64] : leaf_final;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      leaf_data <= queue_q[0][63:0];
    end
  end

  // shift on dequeue and write behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift;
    logic write;

    assign shift = dequeue && (i < DEPTH - 1);
    assign write = record_valid && (write_index == COUNT_BITS'(i));

    always_ff @(posedge clk) begin
      if (write) begin
        queue_q[i] <= {record_final, record_data};
      end else if (shift) begin
        queue_q[i] <= queue_q[(i + 1) % DEPTH];
      end
    end
  end

  assign record_space = count_q != COUNT_BITS'(DEPTH);

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && record_valid) begin
      assert (count_q != COUNT_BITS'(DEPTH))
      else $error("record queue overflow");
    end
  end
`endif

endmodule
