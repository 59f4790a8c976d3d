// Sixteen-position butterfly

module rtu_refill_butterfly
  import rtu_refill_pkg::*;
#(
  parameter int WIDTH = 75
) (
  input  logic [STAGES*PAIRS-1:0] crossed,
  input  logic [15:0]             in_valid,
  input  logic [16*WIDTH-1:0]     in_data,
  output logic [15:0]             out_valid,
  output logic [16*WIDTH-1:0]     out_data
);

  logic [15:0]       level_valid [0:STAGES];
  logic [WIDTH-1:0]  level_data [0:STAGES][0:15];

  always_comb begin
    // Load the network inputs
    for (int position = 0; position < 16; position++) begin
      level_valid[0][position] = in_valid[position];
      level_data[0][position] = in_data[WIDTH*position +: WIDTH];
    end

    // Switch conflict pairs at distances 8, 4, 2 and 1, as in the butterfly half
    // of the Benes network (Efficient Permutation Instructions for Fast Software
    // Cryptography, section CROSS)
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic [3:0] low;
        logic [3:0] high;
        logic swap;

        low = 4'(pair_low(stage, pair));
        high = low + 4'(8 >> stage);
        swap = crossed[PAIRS*stage + pair];
        level_valid[stage+1][low] = swap ? level_valid[stage][high] : level_valid[stage][low];
        level_valid[stage+1][high] = swap ? level_valid[stage][low] : level_valid[stage][high];
        level_data[stage+1][low] = swap ? level_data[stage][high] : level_data[stage][low];
        level_data[stage+1][high] = swap ? level_data[stage][low] : level_data[stage][high];
      end
    end

    // Drive the network outputs
    for (int position = 0; position < 16; position++) begin
      out_valid[position] = level_valid[STAGES][position];
      out_data[WIDTH*position +: WIDTH] = level_data[STAGES][position];
    end
  end

endmodule
