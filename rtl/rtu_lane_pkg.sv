// Lane definitions

package rtu_lane_pkg;

  // stack and sort entry
  typedef struct packed {
    logic [31:0] reference;
    logic        leaf;
    logic [31:0] entry;
    logic [31:0] exit;
  } stack_entry_t;

  // record queue depth ahead of the output register
  localparam int RECORD_QUEUE_DEPTH = 2;

  localparam logic [31:0] DISTANCE_INFINITY = 32'h7F80_0000;

endpackage
