// Urmston-RTU shared parameters

package rtu_pkg;

  // block size
  localparam int LANES = 16;
  localparam int RAY_SLOTS = 5;
  localparam int STACK_DEPTH = 8;
  localparam int SEND_POSITIONS = 4;

  // pool and leaf buffer
  localparam int POOL_ENTRIES = 512;
  localparam int LEAF_ENTRIES = 512;
  localparam int RAY_ID_BITS = 9;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 11;

  // record format
  localparam logic [22:0] FINAL_LEAF = 23'h7FFFFF;

  // APB register offsets
  localparam logic [11:0] ADDR_ROOT = 12'h000;
  localparam logic [11:0] ADDR_NODE_BASE = 12'h004;
  localparam logic [11:0] ADDR_POOL_WATERMARK = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PERF_CONTROL = 12'h010;
  localparam logic [11:0] ADDR_PERF_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PERF_BUSY_LOW = 12'h018;
  localparam logic [11:0] ADDR_PERF_BUSY_HIGH = 12'h01C;
  localparam logic [11:0] ADDR_PERF_CYCLES_LOW = 12'h020;
  localparam logic [11:0] ADDR_PERF_CYCLES_HIGH = 12'h024;

  // performance counter widths
  localparam int PERF_CYCLE_BITS = 40;
  localparam int PERF_BUSY_BITS = 44;

  // reset values
  localparam logic [9:0] WATERMARK_LOW_RESET = 10'd0;
  localparam logic [9:0] WATERMARK_HIGH_RESET = 10'd512;

endpackage
