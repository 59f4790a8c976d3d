// APB registers

module rtu_apb_regs
  import rtu_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        config_request,
  input  logic        config_acknowledge,
  output logic [31:0] config_root,
  output logic [31:0] config_node_base,
  output logic [9:0]  config_watermark_low,
  output logic [9:0]  config_watermark_high,

  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [13:0] status_data,

  output logic                       perf_request,
  input  logic                       perf_acknowledge,
  output logic                       perf_enable,
  output logic                       perf_clear,
  output logic                       perf_snapshot,
  output logic                       perf_full_start,
  input  logic [PERF_BUSY_BITS-1:0]  perf_busy,
  input  logic [PERF_CYCLE_BITS-1:0] perf_cycles
);

  // STATUS before the first snapshot: idle, configuration pending
  localparam logic [13:0] STATUS_RESET = 14'b00_1_1_0000000000;

  logic [31:0] root_q;
  logic [31:0] node_base_q;
  logic [9:0]  watermark_low_q;
  logic [9:0]  watermark_high_q;
  logic [13:0] status_q;

  logic [31:0] prdata_q;
  logic        pslverr_q;

  logic        config_request_q;
  logic        config_acknowledge_sync;
  logic        config_start;
  logic [31:0] hold_root_q;
  logic [31:0] hold_node_base_q;
  logic [9:0]  hold_watermark_low_q;
  logic [9:0]  hold_watermark_high_q;

  logic        status_request_q;
  logic        status_acknowledge_sync;
  logic        status_start;
  logic        status_capture;

  logic                       perf_enable_q;
  logic                       perf_full_start_q;
  logic                       clear_pending_q;
  logic                       snapshot_pending_q;
  logic                       clear_flight_q;
  logic                       snapshot_flight_q;
  logic                       perf_request_q;
  logic                       perf_acknowledge_sync;
  logic                       perf_start;
  logic                       perf_capture;
  logic                       control_write;
  logic                       hold_enable_q;
  logic                       hold_clear_q;
  logic                       hold_snapshot_q;
  logic                       hold_full_start_q;
  logic [PERF_BUSY_BITS-1:0]  perf_busy_q;
  logic [PERF_CYCLE_BITS-1:0] perf_cycles_q;

  logic        access;
  logic        write_enable;
  logic [31:0] read_value;
  logic        address_error;

  // Accept transfers only out of reset, with no wait states
  assign apb_pready = presetn;
  assign access = apb_psel & apb_penable & presetn;
  assign write_enable = access & apb_pwrite;

  // Decode the address
  always_comb begin
    read_value = '0;
    address_error = 1'b0;
    case (apb_paddr)
      ADDR_ROOT: read_value = root_q;
      ADDR_NODE_BASE: read_value = node_base_q;
      ADDR_POOL_WATERMARK: read_value = {6'd0, watermark_high_q, 6'd0, watermark_low_q};
      ADDR_STATUS: begin
        read_value = {12'd0, status_q[13:10], 6'd0, status_q[9:0]};
        address_error = apb_pwrite;
      end
      ADDR_PERF_CONTROL: read_value = {28'd0, perf_full_start_q, 2'd0, perf_enable_q};
      ADDR_PERF_STATUS: begin
        read_value = {30'd0, clear_pending_q | clear_flight_q, snapshot_pending_q | snapshot_flight_q};
        address_error = apb_pwrite;
      end
      ADDR_PERF_BUSY_LOW: begin
        read_value = perf_busy_q[31:0];
        address_error = apb_pwrite;
      end
      ADDR_PERF_BUSY_HIGH: begin
        read_value = 32'(perf_busy_q[PERF_BUSY_BITS-1:32]);
        address_error = apb_pwrite;
      end
      ADDR_PERF_CYCLES_LOW: begin
        read_value = perf_cycles_q[31:0];
        address_error = apb_pwrite;
      end
      ADDR_PERF_CYCLES_HIGH: begin
        read_value = 32'(perf_cycles_q[PERF_CYCLE_BITS-1:32]);
        address_error = apb_pwrite;
      end
      default: address_error = 1'b1;
    endcase
  end

  // Write the registers
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      root_q <= '0;
      node_base_q <= '0;
      watermark_low_q <= WATERMARK_LOW_RESET;
      watermark_high_q <= WATERMARK_HIGH_RESET;
    end else if (write_enable) begin
      case (apb_paddr)
        ADDR_ROOT: root_q <= apb_pwdata;
        ADDR_NODE_BASE: node_base_q <= apb_pwdata;
        ADDR_POOL_WATERMARK: begin
          watermark_low_q <= apb_pwdata[9:0];
          watermark_high_q <= apb_pwdata[25:16];
        end
        default: ;
      endcase
    end
  end

  // Register the read data and the error for the access phase
  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      prdata_q <= read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pslverr_q <= 1'b0;
    end else begin
      pslverr_q <= apb_psel & address_error;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Send all configuration values whenever the handshake is idle
  rtu_sync u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  assign config_start = presetn & ~config_request_q & ~config_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_request_q <= 1'b0;
    end else begin
      config_request_q <= config_start | (config_request_q & ~config_acknowledge_sync);
    end
  end

  // Hold the values until the next transfer, also through a reset
  always_ff @(posedge pclk) begin
    if (config_start) begin
      hold_root_q <= root_q;
      hold_node_base_q <= node_base_q;
      hold_watermark_low_q <= watermark_low_q;
      hold_watermark_high_q <= watermark_high_q;
    end
  end

  assign config_request = config_request_q;
  assign config_root = hold_root_q;
  assign config_node_base = hold_node_base_q;
  assign config_watermark_low = hold_watermark_low_q;
  assign config_watermark_high = hold_watermark_high_q;

  // Ask for a status snapshot whenever the handshake is idle
  rtu_sync u_status_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  assign status_start = presetn & ~status_request_q & ~status_acknowledge_sync;
  assign status_capture = status_request_q & status_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_request_q <= 1'b0;
    end else begin
      status_request_q <= status_start | (status_request_q & ~status_acknowledge_sync);
    end
  end

  // Take the snapshot, which the clk side holds until the request drops
  always_ff @(posedge pclk) begin
    if (!presetn || status_capture) begin
      status_q <= presetn ? status_data : STATUS_RESET;
    end
  end

  assign status_request = status_request_q;

  // Take counter commands from PERF_CONTROL
  assign control_write = write_enable & (apb_paddr == ADDR_PERF_CONTROL);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      perf_enable_q <= 1'b0;
      perf_full_start_q <= 1'b0;
    end else if (control_write) begin
      perf_enable_q <= apb_pwdata[0];
      perf_full_start_q <= apb_pwdata[3];
    end
  end

  // Send the enable and the pending commands whenever the handshake is idle
  rtu_sync u_perf_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (perf_acknowledge),
    .q     (perf_acknowledge_sync)
  );

  assign perf_start = presetn & ~perf_request_q & ~perf_acknowledge_sync;
  assign perf_capture = perf_request_q & perf_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      perf_request_q <= 1'b0;
      clear_pending_q <= 1'b0;
      snapshot_pending_q <= 1'b0;
      clear_flight_q <= 1'b0;
      snapshot_flight_q <= 1'b0;
    end else begin
      perf_request_q <= perf_start | (perf_request_q & ~perf_acknowledge_sync);
      clear_pending_q <= (clear_pending_q & ~perf_start) | (control_write & apb_pwdata[1]);
      snapshot_pending_q <= (snapshot_pending_q & ~perf_start) | (control_write & apb_pwdata[2]);
      clear_flight_q <= perf_start ? clear_pending_q : clear_flight_q & ~perf_capture;
      snapshot_flight_q <= perf_start ? snapshot_pending_q : snapshot_flight_q & ~perf_capture;
    end
  end

  // Hold the transfer until the next one, also through a reset
  always_ff @(posedge pclk) begin
    if (perf_start) begin
      hold_enable_q <= perf_enable_q;
      hold_clear_q <= clear_pending_q;
      hold_snapshot_q <= snapshot_pending_q;
      hold_full_start_q <= perf_full_start_q;
    end
  end

  assign perf_request = perf_request_q;
  assign perf_enable = hold_enable_q;
  assign perf_clear = hold_clear_q;
  assign perf_snapshot = hold_snapshot_q;
  assign perf_full_start = hold_full_start_q;

  // Take the counters once the snapshot has arrived
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      perf_busy_q <= '0;
      perf_cycles_q <= '0;
    end else if (perf_capture && snapshot_flight_q) begin
      perf_busy_q <= perf_busy;
      perf_cycles_q <= perf_cycles;
    end
  end

endmodule
