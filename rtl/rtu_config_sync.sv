// Configuration and status crossing

module rtu_config_sync
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_request,
  output logic        config_acknowledge,
  input  logic [31:0] config_root,
  input  logic [31:0] config_node_base,
  input  logic [9:0]  config_watermark_low,
  input  logic [9:0]  config_watermark_high,

  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [13:0] status_data,

  input  logic [9:0]  occupancy,
  input  logic        leaf_empty,

  output logic        cfg_ready,
  output logic [31:0] cfg_root,
  output logic [31:0] cfg_node_base,
  output logic [9:0]  watermark_high
);

  logic        config_request_sync;
  logic        config_acknowledge_q;
  logic        capture;
  logic        captured_q;
  logic        ready_q;
  logic        pool_empty;

  logic [31:0] received_root_q;
  logic [31:0] received_node_base_q;
  logic [9:0]  watermark_low_q;
  logic [9:0]  watermark_high_q;
  logic [31:0] root_q;
  logic [31:0] node_base_q;

  logic        pending;
  logic [13:0] snapshot;
  logic        status_request_sync;
  logic        status_acknowledge_q;
  logic        status_load;
  logic [13:0] status_hold_q;

  // Acknowledge every request, also in reset, so the handshake never stalls
  rtu_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_request),
    .q     (config_request_sync)
  );

  always_ff @(posedge clk) begin
    config_acknowledge_q <= config_request_sync;
  end

  assign config_acknowledge = config_acknowledge_q;
  assign capture = rst_n & config_request_sync & ~config_acknowledge_q;

  // Capture the held values
  always_ff @(posedge clk) begin
    if (!rst_n || capture) begin
      received_root_q <= rst_n ? config_root : '0;
      received_node_base_q <= rst_n ? config_node_base : '0;
      watermark_low_q <= rst_n ? config_watermark_low : WATERMARK_LOW_RESET;
      watermark_high_q <= rst_n ? config_watermark_high : WATERMARK_HIGH_RESET;
    end
  end

  // Apply the root and the node base only while the pool is empty
  assign pool_empty = (occupancy == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || pool_empty) begin
      root_q <= rst_n ? received_root_q : '0;
      node_base_q <= rst_n ? received_node_base_q : '0;
    end
  end

  // Become ready once the first capture after reset is applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      captured_q <= captured_q | capture;
      ready_q <= ready_q | (captured_q & pool_empty);
    end
  end

  assign cfg_ready = ready_q & rst_n;
  assign cfg_root = root_q;
  assign cfg_node_base = node_base_q;
  assign watermark_high = watermark_high_q;

  // Assemble the status snapshot
  assign pending = ~ready_q | (received_root_q != root_q) | (received_node_base_q != node_base_q);
  assign snapshot = {occupancy >= watermark_high_q, occupancy < watermark_low_q, pending,
                     pool_empty & leaf_empty, occupancy};

  // Answer each status request with a fresh snapshot, also in reset
  rtu_sync u_status_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge clk) begin
    status_acknowledge_q <= status_request_sync;
  end

  assign status_load = status_request_sync & ~status_acknowledge_q;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_q <= snapshot;
    end
  end

  assign status_acknowledge = status_acknowledge_q;
  assign status_data = status_hold_q;

endmodule
