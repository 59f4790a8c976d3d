// Lane arithmetic definitions

package rtu_fp_pkg;

  // pipeline depths in cycles from in_valid to out_valid
  localparam int SETUP_LATENCY = 4;
  localparam int TESTER_LATENCY = 5;

  // plane unit depth inside the tester
  localparam int PLANE_LATENCY = 3;

  // fixed patterns
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] MAXFLOAT = 32'h7F7F_FFFF;
  localparam logic [31:0] MINNORMAL = 32'h0080_0000;

  // difference with its round-to-nearest increment still to be added
  typedef struct packed {
    logic               nan;
    logic               infinite;
    logic               zero;
    logic               sign;
    logic signed [9:0]  exponent;
    logic [23:0]        significand;
    logic               increment;
  } fp_unrounded_t;

  // Count leading zeros as a tree of pairs. Pad narrower words with a one
  // below their last bit, so an all-zero word gives its own width.
  function automatic logic [6:0] count_leading_zeros(logic [63:0] value);
    logic [6:0] count[64];
    logic       found[64];
    for (int i = 0; i < 64; i++) begin
      found[i] = value[i];
      count[i] = {6'd0, !value[i]};
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        if (found[2 * i + 1]) begin
          count[i] = count[2 * i + 1];
        end else if (found[2 * i]) begin
          count[i] = count[2 * i] | (7'd1 << level);
        end else begin
          count[i] = 7'd2 << level;
        end
        found[i] = found[2 * i + 1] || found[2 * i];
      end
    end
    return count[0];
  endfunction

  function automatic logic fp_is_nan(logic [31:0] a);
    return (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  endfunction

  function automatic logic fp_is_zero(logic [31:0] a);
    return a[30:23] == 8'd0;
  endfunction

  // Map a non-NaN value to an unsigned key with the same order. Subnormals and
  // both zeros share the key of +0, so the compare needs no extra terms.
  function automatic logic [31:0] fp_order_key(logic [31:0] a);
    logic [30:0] magnitude;
    magnitude = fp_is_zero(a) ? 31'd0 : a[30:0];
    if (a[31] && (magnitude != 31'd0)) begin
      return {1'b0, ~magnitude};
    end
    return {1'b1, magnitude};
  endfunction

  function automatic logic fp_greater(logic [31:0] a, logic [31:0] b);
    return !fp_is_nan(a) && !fp_is_nan(b) && (fp_order_key(a) > fp_order_key(b));
  endfunction

  function automatic logic fp_less(logic [31:0] a, logic [31:0] b);
    return !fp_is_nan(a) && !fp_is_nan(b) && (fp_order_key(a) < fp_order_key(b));
  endfunction

endpackage
