// Floating-point multiplier

module rtu_fp_mul
  import rtu_fp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  fp_unrounded_t in_a,
  input  logic [31:0]   in_b,
  output logic [31:0]   out_product
);

  // decode operands with flush to zero
  logic        a_overflow;
  logic        a_infinite;
  logic        b_zero;
  logic        b_nan;
  logic        b_infinite;
  logic [23:0] b_significand;

  always_comb begin
    a_overflow = !in_a.nan && !in_a.infinite && !in_a.zero
                 && ((in_a.exponent > 10'sd254)
                     || ((in_a.exponent == 10'sd254) && (&in_a.significand) && in_a.increment));
    a_infinite = in_a.infinite || a_overflow;
    b_zero = in_b[30:23] == 8'd0;
    b_nan = (in_b[30:23] == 8'hFF) && (in_b[22:0] != 23'd0);
    b_infinite = (in_b[30:23] == 8'hFF) && (in_b[22:0] == 23'd0);
    b_significand = {!b_zero, in_b[22:0]};
  end

  // classify special operands
  logic special_nan;
  logic special_infinite;
  logic special_zero;

  always_comb begin
    special_nan = in_a.nan || b_nan || (a_infinite && b_zero) || (in_a.zero && b_infinite);
    special_infinite = a_infinite || b_infinite;
    special_zero = in_a.zero || b_zero;
  end

  // The pending increment of the first operand is added as one more row, so
  // the product equals (a.significand + a.increment) * b.significand.
  logic [47:0] product;
  logic signed [9:0] exponent;

  always_comb begin
    product = in_a.significand * b_significand + (in_a.increment ? {24'd0, b_significand} : 48'd0);
    exponent = in_a.exponent + $signed({2'b00, in_b[30:23]}) - 10'sd127;
  end

  // register the product
  logic              valid_product;
  logic [25:0]       product_high;
  logic              product_sticky;
  logic signed [9:0] exponent_product;
  logic              sign_product;
  logic              nan_product;
  logic              infinite_product;
  logic              zero_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_high <= product[47:22];
      product_sticky <= product[21:0] != 22'd0;
      exponent_product <= exponent;
      sign_product <= in_a.sign ^ in_b[31];
      nan_product <= special_nan;
      infinite_product <= special_infinite;
      zero_product <= special_zero;
    end
  end

  // normalize by one place and round to nearest even
  logic        top;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic        increment;
  logic [24:0] rounded;
  logic signed [9:0] exponent_rounded;

  always_comb begin
    top = product_high[25];
    significand = top ? product_high[25:2] : product_high[24:1];
    guard = top ? product_high[1] : product_high[0];
    sticky = product_sticky || (top && product_high[0]);
    increment = guard && (sticky || significand[0]);
    rounded = {1'b0, significand} + {24'd0, increment};
    exponent_rounded = exponent_product + $signed({9'd0, top}) + $signed({9'd0, rounded[24]});
  end

  // select the result
  logic [31:0] result;

  always_comb begin
    if (nan_product) begin
      result = QUIET_NAN;
    end else if (infinite_product) begin
      result = {sign_product, POSITIVE_INFINITY[30:0]};
    end else if (zero_product || (exponent_rounded < 10'sd1)) begin
      result = {sign_product, 31'd0};
    end else if (exponent_rounded > 10'sd254) begin
      result = {sign_product, POSITIVE_INFINITY[30:0]};
    end else begin
      result = {sign_product, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (valid_product) begin
      out_product <= result;
    end
  end

endmodule
