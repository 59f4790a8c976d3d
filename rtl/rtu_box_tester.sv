// Child box tester

module rtu_box_tester
  import rtu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [1:0]  in_child,
  input  logic        in_last,
  input  logic [23:0] in_qlo,
  input  logic [23:0] in_qhi,
  input  logic        in_leaf,
  input  logic [31:0] in_ref,
  input  logic [95:0] in_s,
  input  logic [95:0] in_c,
  input  logic [2:0]  in_dir_sign,
  input  logic [31:0] in_tmin,
  input  logic [31:0] in_tmax,
  output logic        out_valid,
  output logic [2:0]  out_slot,
  output logic [1:0]  out_child,
  output logic        out_last,
  output logic        out_leaf,
  output logic [31:0] out_ref,
  output logic        out_hit,
  output logic [31:0] out_entry,
  output logic [31:0] out_exit,
  output logic        busy
);

  // Each plane unit takes the entry plane in the cycle of in_valid and the
  // exit plane in the next one, so a child needs two cycles.

  // read subnormal bounds as zeros
  function automatic logic [31:0] flush_subnormal(logic [31:0] a);
    return fp_is_zero(a) ? {a[31], 31'd0} : a;
  endfunction

  // Compare two values that are neither NaN nor subnormal, reading -0 as +0.
  function automatic logic clean_greater(logic [31:0] a, logic [31:0] b);
    logic a_negative;
    logic b_negative;
    a_negative = a[31] && !fp_is_zero(a);
    b_negative = b[31] && !fp_is_zero(b);
    if (a_negative != b_negative) begin
      return b_negative;
    end
    if (a_negative) begin
      return a[30:0] < b[30:0];
    end
    return a[30:0] > b[30:0];
  endfunction

  // track valid cycles
  logic valid_exit;
  logic valid_copy;
  logic valid_near;
  logic valid_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_exit <= 1'b0;
      valid_copy <= 1'b0;
      valid_near <= 1'b0;
      valid_far <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_exit <= in_valid;
      valid_copy <= valid_exit;
      valid_near <= valid_copy;
      valid_far <= valid_near;
      out_valid <= valid_far;
    end
  end

  // busy in the entry and exit cycles of each child
  assign busy = in_valid | valid_exit;

  // choose entry and exit planes by direction sign
  logic [23:0] q_entry;
  logic [23:0] q_exit;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      q_entry[8 * axis +: 8] = in_dir_sign[axis] ? in_qhi[8 * axis +: 8] : in_qlo[8 * axis +: 8];
      q_exit[8 * axis +: 8] = in_dir_sign[axis] ? in_qlo[8 * axis +: 8] : in_qhi[8 * axis +: 8];
    end
  end

  // hold the child until its exit planes and its result
  logic [23:0] q_exit_hold;
  logic [2:0]  slot_hold;
  logic [1:0]  child_hold;
  logic        last_hold;
  logic        leaf_hold;
  logic [31:0] ref_hold;
  logic [31:0] tmin_hold;
  logic [31:0] tmax_hold;
  logic [2:0]  slot_test;
  logic [1:0]  child_test;
  logic        last_test;
  logic        leaf_test;
  logic [31:0] ref_test;
  logic [31:0] tmin_test;
  logic [31:0] tmax_test;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      q_exit_hold <= q_exit;
      slot_hold <= in_slot;
      child_hold <= in_child;
      last_hold <= in_last;
      leaf_hold <= in_leaf;
      ref_hold <= in_ref;
      tmin_hold <= in_tmin;
      tmax_hold <= in_tmax;
    end
    if (valid_copy) begin
      slot_test <= slot_hold;
      child_test <= child_hold;
      last_test <= last_hold;
      leaf_test <= leaf_hold;
      ref_test <= ref_hold;
      tmin_test <= flush_subnormal(tmin_hold);
      tmax_test <= flush_subnormal(tmax_hold);
    end
  end

  // compute the planes of each axis
  logic [95:0] planes;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    rtu_plane_unit u_plane (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (in_valid || valid_exit),
      .in_load     (in_valid),
      .in_q        (in_valid ? q_entry[8 * axis +: 8] : q_exit_hold[8 * axis +: 8]),
      .in_round_up (!in_valid),
      .in_s        (in_s[32 * axis +: 32]),
      .in_c        (in_c[32 * axis +: 32]),
      .out_valid   (),
      .out_plane   (planes[32 * axis +: 32])
    );
  end

  // Fold in pairs. A later operand replaces an earlier one only when strictly
  // greater (less for exits), so the pairing keeps the first of equal values
  // as a left-to-right fold does. A NaN plane never replaces a running value,
  // which reads it as an infinity that never culls, and a NaN tmin stays.
  logic        nan_x;
  logic        nan_y;
  logic        nan_z;
  logic        tmin_nan;
  logic [31:0] near_left;
  logic [31:0] near_right;
  logic        near_right_nan;
  logic [31:0] near;
  logic [31:0] near_test;

  always_comb begin
    nan_x = fp_is_nan(planes[31:0]);
    nan_y = fp_is_nan(planes[63:32]);
    nan_z = fp_is_nan(planes[95:64]);
    tmin_nan = fp_is_nan(tmin_test);
    if (!tmin_nan && !nan_x && clean_greater(planes[31:0], tmin_test)) begin
      near_left = planes[31:0];
    end else begin
      near_left = tmin_test;
    end
    if (nan_y || (!nan_z && clean_greater(planes[95:64], planes[63:32]))) begin
      near_right = planes[95:64];
    end else begin
      near_right = planes[63:32];
    end
    near_right_nan = nan_y && nan_z;
    if (!tmin_nan && !near_right_nan && clean_greater(near_right, near_left)) begin
      near = near_right;
    end else begin
      near = near_left;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_near) begin
      near_test <= near;
    end
  end

  // fold the exit planes the same way and compare with tnear
  logic        tmax_nan;
  logic [31:0] far_left;
  logic [31:0] far_right;
  logic        far_right_nan;
  logic [31:0] far;
  logic        hit;

  always_comb begin
    tmax_nan = fp_is_nan(tmax_test);
    if (!tmax_nan && !nan_x && clean_greater(tmax_test, planes[31:0])) begin
      far_left = planes[31:0];
    end else begin
      far_left = tmax_test;
    end
    if (nan_y || (!nan_z && clean_greater(planes[63:32], planes[95:64]))) begin
      far_right = planes[95:64];
    end else begin
      far_right = planes[63:32];
    end
    far_right_nan = nan_y && nan_z;
    if (!tmax_nan && !far_right_nan && clean_greater(far_left, far_right)) begin
      far = far_right;
    end else begin
      far = far_left;
    end
    hit = !fp_is_nan(near_test) && !tmax_nan && !clean_greater(near_test, far);
  end

  // register the result
  always_ff @(posedge clk) begin
    if (valid_far) begin
      out_slot <= slot_test;
      out_child <= child_test;
      out_last <= last_test;
      out_leaf <= leaf_test;
      out_ref <= ref_test;
      out_hit <= hit;
      out_entry <= near_test;
      out_exit <= far;
    end
  end

endmodule
