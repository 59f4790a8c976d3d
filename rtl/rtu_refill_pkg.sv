// Refill network routing rules

package rtu_refill_pkg;

  // Butterfly pairs: stage 0 has distance 8, stage 3 distance 1, eight pairs a stage
  localparam int STAGES = 4;
  localparam int PAIRS = 8;

  // Give the lower position of a pair
  function automatic int pair_low(int stage, int pair);
    int bit_index;

    bit_index = 3 - stage;
    return ((pair >> bit_index) << (bit_index + 1)) | (pair & ((1 << bit_index) - 1));
  endfunction

  // Give the first position of the block that holds the pair's upper output
  function automatic int pair_block_start(int stage, int pair);
    int bit_index;

    bit_index = 3 - stage;
    return (pair_low(stage, pair) >> bit_index | 1) << bit_index;
  endfunction

  // Set one switch of an order-preserving expand from positions 0 to k-1.
  // The element bound for the upper output has rank below + (its low index
  // bits - below) mod 2^b, and that rank's bit b tells which input holds it.
  function automatic logic expand_crossed(logic [4:0] below, int stage, int pair);
    int bit_index;
    int distance;
    logic [4:0] sum;

    bit_index = 3 - stage;
    distance = 1 << bit_index;
    sum = below + 5'(distance - 1 - (pair_low(stage, pair) & (distance - 1)));
    return ~sum[bit_index];
  endfunction

  // Add two saturating counts kept as thermometers (bit k-1 means at least k)
  function automatic logic [3:0] thermometer_sum(logic [3:0] lower, logic [3:0] upper);
    logic [4:0] low_code;
    logic [4:0] high_code;
    logic [3:0] sum;

    low_code = {lower, 1'b1};
    high_code = {upper, 1'b1};
    sum = '0;
    for (int total = 1; total <= 4; total++) begin
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (low_code[part] & high_code[total-part]);
      end
    end
    return sum;
  endfunction

  // Count a thermometer
  function automatic logic [2:0] thermometer_count(logic [3:0] code);
    return 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]);
  endfunction

endpackage
