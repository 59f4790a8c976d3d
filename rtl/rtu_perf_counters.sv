// Performance counters

module rtu_perf_counters
  import rtu_pkg::*;
#(
  parameter int CYCLE_BITS = 40,
  parameter int BUSY_BITS = 44
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      box_busy,
  input  logic                  rays_waiting,
  input  logic                  lanes_full,

  input  logic                  perf_request,
  output logic                  perf_acknowledge,
  input  logic                  perf_enable,
  input  logic                  perf_clear,
  input  logic                  perf_snapshot,
  input  logic                  perf_full_start,
  output logic [BUSY_BITS-1:0]  snapshot_busy,
  output logic [CYCLE_BITS-1:0] snapshot_cycles
);

  logic [LANES-1:0]      busy_q;
  logic [4:0]            busy_total_q;
  logic [2:0]            waiting_q;
  logic [2:0]            full_q;
  logic                  enable_q;
  logic                  full_start_q;
  logic                  started_q;
  logic                  started;
  logic                  cycles_full;
  logic                  count;
  logic [CYCLE_BITS-1:0] cycles_q;
  logic [BUSY_BITS-1:0]  busy_count_q;

  logic                  perf_request_sync;
  logic                  perf_acknowledge_q;
  logic                  transfer;
  logic                  apply;
  logic [BUSY_BITS-1:0]  snapshot_busy_q;
  logic [CYCLE_BITS-1:0] snapshot_cycles_q;

  // Line the lane reports up with the waiting condition of their tester cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      busy_total_q <= '0;
      waiting_q <= '0;
      full_q <= '0;
    end else begin
      busy_q <= box_busy;
      busy_total_q <= 5'($countones(busy_q));
      waiting_q <= {waiting_q[1:0], rays_waiting};
      full_q <= {full_q[1:0], lanes_full};
    end
  end

  // With the full start, wait after each enable or clear for the first cycle with the lanes full
  assign started = ~full_start_q | started_q | full_q[2];

  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q || (apply && perf_clear)) begin
      started_q <= 1'b0;
    end else if (full_q[2]) begin
      started_q <= 1'b1;
    end
  end

  // Count while enabled and rays wait, and stop both at the top of the cycle counter
  assign cycles_full = &cycles_q;
  assign count = enable_q & started & waiting_q[2] & ~cycles_full;

  always_ff @(posedge clk) begin
    if (!rst_n || (apply && perf_clear)) begin
      cycles_q <= '0;
      busy_count_q <= '0;
    end else if (count) begin
      cycles_q <= cycles_q + 1'b1;
      busy_count_q <= busy_count_q + BUSY_BITS'(busy_total_q);
    end
  end

  // Acknowledge every request, also in reset, so the handshake never stalls
  rtu_sync u_perf_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (perf_request),
    .q     (perf_request_sync)
  );

  always_ff @(posedge clk) begin
    perf_acknowledge_q <= perf_request_sync;
  end

  assign transfer = perf_request_sync & ~perf_acknowledge_q;
  assign apply = rst_n & transfer;

  // Take the enable and the start mode of each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      full_start_q <= 1'b0;
    end else if (transfer) begin
      enable_q <= perf_enable;
      full_start_q <= perf_full_start;
    end
  end

  // Hold the snapshot until the next one. A clk reset leaves it alone, so that it
  // cannot disturb a capture on the pclk side, and a snapshot taken in reset reads 0.
  always_ff @(posedge clk) begin
    if (transfer && perf_snapshot) begin
      snapshot_busy_q <= rst_n ? busy_count_q : '0;
      snapshot_cycles_q <= rst_n ? cycles_q : '0;
    end
  end

  assign perf_acknowledge = perf_acknowledge_q;
  assign snapshot_busy = snapshot_busy_q;
  assign snapshot_cycles = snapshot_cycles_q;

endmodule
