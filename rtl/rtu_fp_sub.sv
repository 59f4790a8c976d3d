// Floating-point subtractor

module rtu_fp_sub
  import rtu_fp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [31:0]   in_a,
  input  logic [31:0]   in_b,
  output fp_unrounded_t out_difference
);

  // decode operands with flush to zero
  logic        a_zero;
  logic        a_special;
  logic        a_nan;
  logic        a_infinite;
  logic [30:0] a_magnitude;
  logic        b_zero;
  logic        b_special;
  logic        b_nan;
  logic        b_infinite;
  logic [30:0] b_magnitude;

  always_comb begin
    a_zero = in_a[30:23] == 8'd0;
    a_special = in_a[30:23] == 8'hFF;
    a_nan = a_special && (in_a[22:0] != 23'd0);
    a_infinite = a_special && (in_a[22:0] == 23'd0);
    a_magnitude = a_zero ? 31'd0 : in_a[30:0];
    b_zero = in_b[30:23] == 8'd0;
    b_special = in_b[30:23] == 8'hFF;
    b_nan = b_special && (in_b[22:0] != 23'd0);
    b_infinite = b_special && (in_b[22:0] == 23'd0);
    b_magnitude = b_zero ? 31'd0 : in_b[30:0];
  end

  // order operands by magnitude
  logic       a_larger;
  logic [7:0] a_lead;
  logic [7:0] b_lead;
  logic [7:0] exponent_difference;
  logic [7:0] large_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  always_comb begin
    a_larger = a_magnitude >= b_magnitude;
    a_lead = a_magnitude[30:23] - b_magnitude[30:23];
    b_lead = b_magnitude[30:23] - a_magnitude[30:23];
    exponent_difference = a_larger ? a_lead : b_lead;
    large_exponent = a_larger ? a_magnitude[30:23] : b_magnitude[30:23];
    large_significand = a_larger ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
    small_significand = a_larger ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
  end

  // align the smaller operand, keeping guard, round and sticky bits
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic [26:0] aligned;

  always_comb begin
    shift = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    shifted = {small_significand, 26'd0} >> shift;
    aligned = {shifted[49:24], shifted[23:0] != 24'd0};
  end

  // classify the result of special operands
  logic special_nan;
  logic special_infinite;
  logic result_sign;

  always_comb begin
    special_nan = a_nan || b_nan || (a_infinite && b_infinite && (in_a[31] == in_b[31]));
    special_infinite = a_infinite || b_infinite;
    if (a_infinite) begin
      result_sign = in_a[31];
    end else if (b_infinite) begin
      result_sign = !in_b[31];
    end else begin
      result_sign = a_larger ? in_a[31] : !in_b[31];
    end
  end

  // register aligned operands
  logic        valid_align;
  logic [23:0] large_align;
  logic [26:0] small_align;
  logic [7:0]  exponent_align;
  logic        subtract_align;
  logic        sign_align;
  logic        nan_align;
  logic        infinite_align;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_align <= 1'b0;
    end else begin
      valid_align <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      large_align <= large_significand;
      small_align <= aligned;
      exponent_align <= large_exponent;
      subtract_align <= in_a[31] == in_b[31];
      sign_align <= result_sign;
      nan_align <= special_nan;
      infinite_align <= special_infinite;
    end
  end

  // add or subtract magnitudes
  logic [27:0] sum;

  always_comb begin
    if (subtract_align) begin
      sum = {1'b0, large_align, 3'd0} - {1'b0, small_align};
    end else begin
      sum = {1'b0, large_align, 3'd0} + {1'b0, small_align};
    end
  end

  // normalize
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;

  always_comb begin
    leading_zeros = 5'(count_leading_zeros({sum, 1'b1, 35'd0}));
    normalized = sum << leading_zeros;
  end

  // pick the rounding increment and flush tiny results
  fp_unrounded_t difference;
  logic signed [9:0] exponent;

  always_comb begin
    exponent = $signed({2'b00, exponent_align}) + 10'sd1 - $signed({5'd0, leading_zeros});
    difference.nan = nan_align;
    difference.infinite = infinite_align && !nan_align;
    difference.zero = (sum == 28'd0) || (exponent < 10'sd1);
    difference.sign = sign_align && (sum != 28'd0 || infinite_align);
    difference.exponent = exponent;
    difference.significand = normalized[27:4];
    difference.increment = normalized[3] && ((normalized[2:0] != 3'd0) || normalized[4]);
  end

  // register the result
  always_ff @(posedge clk) begin
    if (valid_align) begin
      out_difference <= difference;
    end
  end

endmodule
