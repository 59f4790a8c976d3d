// Node setup unit

module rtu_node_setup
  import rtu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [95:0] in_p,
  input  logic [23:0] in_e,
  input  logic [95:0] in_origin,
  input  logic [95:0] in_dir,
  output logic        out_valid,
  output logic [2:0]  out_slot,
  output logic [95:0] out_s,
  output logic [95:0] out_c
);

  // track valid cycles
  logic valid_align;
  logic valid_difference;
  logic valid_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_align <= 1'b0;
      valid_difference <= 1'b0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_align <= in_valid;
      valid_difference <= valid_align;
      valid_product <= valid_difference;
      out_valid <= valid_product;
    end
  end

  // carry the slot, direction and exponents beside the subtractors
  logic [2:0]  slot_align;
  logic [2:0]  slot_difference;
  logic [2:0]  slot_product;
  logic [95:0] dir_align;
  logic [95:0] dir_difference;
  logic [23:0] e_align;
  logic [23:0] e_difference;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_align <= in_slot;
      dir_align <= in_dir;
      e_align <= in_e;
    end
    if (valid_align) begin
      slot_difference <= slot_align;
      dir_difference <= dir_align;
      e_difference <= e_align;
    end
    if (valid_difference) begin
      slot_product <= slot_difference;
    end
    if (valid_product) begin
      out_slot <= slot_product;
    end
  end

  // compute each axis
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    fp_unrounded_t difference;
    logic [31:0]   d;
    logic [7:0]    e;
    logic [31:0]   s;
    logic [31:0]   s_product;

    // form p - o
    rtu_fp_sub u_sub (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (in_valid),
      .in_a           (in_p[32 * axis +: 32]),
      .in_b           (in_origin[32 * axis +: 32]),
      .out_difference (difference)
    );

    // form (p - o) * d
    rtu_fp_mul u_mul (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (valid_difference),
      .in_a        (difference),
      .in_b        (dir_difference[32 * axis +: 32]),
      .out_product (out_c[32 * axis +: 32])
    );

    // shift the exponent of d by e - 127
    logic              d_zero;
    logic              d_special;
    logic signed [9:0] exponent;

    always_comb begin
      d = dir_difference[32 * axis +: 32];
      e = e_difference[8 * axis +: 8];
      d_zero = d[30:23] == 8'd0;
      d_special = d[30:23] == 8'hFF;
      exponent = $signed({2'b00, d[30:23]}) + $signed({2'b00, e}) - 10'sd127;
      if (d_special && (d[22:0] != 23'd0)) begin
        s = QUIET_NAN;
      end else if (d_special) begin
        s = d;
      end else if (d_zero || (exponent < 10'sd1)) begin
        s = {d[31], 31'd0};
      end else if (exponent > 10'sd254) begin
        s = {d[31], POSITIVE_INFINITY[30:0]};
      end else begin
        s = {d[31], exponent[7:0], d[22:0]};
      end
    end

    // hold s until the product is rounded
    always_ff @(posedge clk) begin
      if (valid_difference) begin
        s_product <= s;
      end
      if (valid_product) begin
        out_s[32 * axis +: 32] <= s_product;
      end
    end
  end

endmodule
