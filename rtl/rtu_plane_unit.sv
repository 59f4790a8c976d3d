// Box plane unit

module rtu_plane_unit
  import rtu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_load,
  input  logic [7:0]  in_q,
  input  logic        in_round_up,
  input  logic [31:0] in_s,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_plane
);

  // The window holds q * s three places above its bit 0 and places c by the
  // exponent difference. When c lies more than 26 places above the product it
  // is held at the top of the window, which still rounds correctly because the
  // product then stays at least two places below the last bit of c.

  // decode operands with flush to zero
  logic        s_zero;
  logic        s_nan;
  logic        s_infinite;
  logic        c_zero;
  logic        c_nan;
  logic        c_infinite;
  logic [23:0] s_significand;
  logic [23:0] c_significand;

  always_comb begin
    s_zero = in_s[30:23] == 8'd0;
    s_nan = (in_s[30:23] == 8'hFF) && (in_s[22:0] != 23'd0);
    s_infinite = (in_s[30:23] == 8'hFF) && (in_s[22:0] == 23'd0);
    c_zero = in_c[30:23] == 8'd0;
    c_nan = (in_c[30:23] == 8'hFF) && (in_c[22:0] != 23'd0);
    c_infinite = (in_c[30:23] == 8'hFF) && (in_c[22:0] == 23'd0);
    s_significand = s_zero ? 24'd0 : {1'b1, in_s[22:0]};
    c_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};
  end

  // place c in the window
  logic signed [9:0] distance;
  logic              held;
  logic [5:0]        shift;
  logic [22:0]       reverse_c;
  logic [4:0]        c_trailing_zeros;
  logic              sticky;
  logic signed [9:0] base;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      reverse_c[i] = in_c[22 - i];
    end
    distance = $signed({2'b00, in_s[30:23]}) - $signed({2'b00, in_c[30:23]}) + 10'sd34;
    held = distance < 10'sd0;
    if (held) begin
      shift = 6'd0;
    end else if (distance > 10'sd63) begin
      shift = 6'd63;
    end else begin
      shift = distance[5:0];
    end
    c_trailing_zeros = 5'(count_leading_zeros({reverse_c, 1'b1, 40'd0}));
    sticky = !c_zero && (distance > 10'sd37 + $signed({5'd0, c_trailing_zeros}));
    if (held) begin
      base = $signed({2'b00, in_c[30:23]}) - 10'sd37;
    end else begin
      base = $signed({2'b00, in_s[30:23]}) - 10'sd3;
    end
  end

  // Bits of c below the window (places under shift - 37) only set the sticky
  // bit, which is set when any of them is one.

  // register operands
  logic              valid_operand;
  logic [7:0]        q_operand;
  logic              q_zero_operand;
  logic              s_zero_operand;
  logic              upward_operand;
  logic [23:0]       s_operand;
  logic [23:0]       c_operand;
  logic [7:0]        c_exponent_operand;
  logic [5:0]        shift_operand;
  logic              sticky_operand;
  logic signed [9:0] base_operand;
  logic              subtract_operand;
  logic              s_sign_operand;
  logic              c_sign_operand;
  logic              nan_operand;
  logic              s_infinite_operand;
  logic              infinite_operand;
  logic              infinite_sign_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_operand <= 1'b0;
    end else begin
      valid_operand <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      q_operand <= in_q;
      q_zero_operand <= in_q == 8'd0;
      upward_operand <= in_round_up;
    end
    if (in_load) begin
      s_operand <= s_significand;
      s_zero_operand <= s_zero;
      c_operand <= c_significand;
      c_exponent_operand <= in_c[30:23];
      shift_operand <= shift;
      sticky_operand <= sticky;
      base_operand <= base;
      subtract_operand <= in_s[31] ^ in_c[31];
      s_sign_operand <= in_s[31];
      c_sign_operand <= in_c[31];
      nan_operand <= s_nan || c_nan || (s_infinite && c_infinite && (in_s[31] != in_c[31]));
      s_infinite_operand <= s_infinite;
      infinite_operand <= s_infinite || c_infinite;
      infinite_sign_operand <= s_infinite ? in_s[31] : in_c[31];
    end
  end

  // hold c at the top of the window when the product is zero
  logic              product_zero;
  logic [5:0]        shift_sum;
  logic              sticky_sum;
  logic signed [9:0] base_sum;

  always_comb begin
    product_zero = q_zero_operand || s_zero_operand;
    shift_sum = shift_operand & {6{!product_zero}};
    sticky_sum = sticky_operand && !product_zero;
    if (product_zero) begin
      base_sum = $signed({2'b00, c_exponent_operand}) - 10'sd37;
    end else begin
      base_sum = base_operand;
    end
  end

  // sum q * s and the aligned c in one carry network
  logic [31:0] product;
  logic [60:0] addend;
  logic [61:0] sum;
  logic        nan;

  always_comb begin
    product = q_operand * s_operand;
    addend = {c_operand, 37'd0} >> shift_sum;
    sum = {27'd0, product, 3'd0} + ({1'b0, addend} ^ {62{subtract_operand}})
          + {61'd0, subtract_operand && !sticky_sum};
    nan = nan_operand || (s_infinite_operand && q_zero_operand);
  end

  // register the sum
  logic              valid_round;
  logic [61:0]       sum_round;
  logic              sticky_round;
  logic              subtract_round;
  logic              s_sign_round;
  logic              c_sign_round;
  logic signed [9:0] base_round;
  logic              upward_round;
  logic              nan_round;
  logic              infinite_round;
  logic              infinite_sign_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_round <= 1'b0;
    end else begin
      valid_round <= valid_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_operand) begin
      sum_round <= sum;
      sticky_round <= sticky_sum;
      subtract_round <= subtract_operand;
      s_sign_round <= s_sign_operand;
      c_sign_round <= c_sign_operand;
      base_round <= base_sum;
      upward_round <= upward_operand;
      nan_round <= nan;
      infinite_round <= infinite_operand;
      infinite_sign_round <= infinite_sign_operand;
    end
  end

  // count leading and trailing places of the sum
  logic       negative;
  logic [5:0] leading_zeros;
  logic [5:0] leading_ones;
  logic [5:0] trailing_zeros;
  logic [5:0] leading;
  logic [61:0] reverse_sum;

  always_comb begin
    for (int i = 0; i < 62; i++) begin
      reverse_sum[i] = sum_round[61 - i];
    end
  end

  always_comb begin
    negative = subtract_round && sum_round[61];
    leading_zeros = 6'(count_leading_zeros({sum_round, 2'b10}));
    leading_ones = 6'(count_leading_zeros({~sum_round, 2'b10}));
    trailing_zeros = 6'(count_leading_zeros({reverse_sum, 2'b10}));
    leading = negative ? leading_ones : leading_zeros;
  end

  // A negative sum is complemented without its +1, which is carried in the
  // increment below. The places below the significand are all ones exactly
  // when the sum has zeros there.

  // normalize and round toward the chosen infinity
  logic        sign;
  logic        away;
  logic        rest_zero;
  logic        increment;
  logic [61:0] normalized;
  logic [23:0] significand;
  logic [23:0] significand_next;
  logic        carry;
  logic [22:0] fraction;

  always_comb begin
    sign = negative ? c_sign_round : s_sign_round;
    away = upward_round ^ sign;
    rest_zero = {1'b0, trailing_zeros} + {1'b0, leading} >= 7'd38;
    if (negative) begin
      increment = rest_zero || away;
    end else begin
      increment = (!rest_zero || sticky_round) && away;
    end
    normalized = sum_round << leading;
    significand = normalized[61:38] ^ {24{negative}};
    significand_next = significand + 24'd1;
    carry = increment && (&significand);
    fraction = increment ? significand_next[22:0] : significand[22:0];
  end

  // form the exponent for both outcomes of the increment
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_next;
  logic              underflow;
  logic              overflow;

  always_comb begin
    exponent = base_round + 10'sd38 - $signed({4'd0, leading});
    exponent_next = exponent + 10'sd1;
    underflow = carry ? (exponent_next < 10'sd1) : (exponent < 10'sd1);
    overflow = carry ? (exponent_next > 10'sd254) : (exponent > 10'sd254);
  end

  // select the result
  logic [31:0] result;

  always_comb begin
    if (nan_round) begin
      result = QUIET_NAN;
    end else if (infinite_round) begin
      result = {infinite_sign_round, POSITIVE_INFINITY[30:0]};
    end else if (trailing_zeros == 6'd62) begin
      result = 32'd0;
    end else if (underflow) begin
      result = away ? {sign, MINNORMAL[30:0]} : {sign, 31'd0};
    end else if (overflow) begin
      result = away ? {sign, POSITIVE_INFINITY[30:0]} : {sign, MAXFLOAT[30:0]};
    end else if (carry) begin
      result = {sign, exponent_next[7:0], fraction};
    end else begin
      result = {sign, exponent[7:0], fraction};
    end
  end

  // register the plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_round;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_round) begin
      out_plane <= result;
    end
  end

endmodule
