// Sixteen-position inverse butterfly

module rtu_inverse_butterfly #(
  parameter int WIDTH = 65
) (
  input  logic [15:0]          in_valid,
  input  logic [63:0]          in_destination,
  input  logic [16*WIDTH-1:0]  in_data,
  output logic [15:0]          out_valid,
  output logic [16*WIDTH-1:0]  out_data,
  output logic                 conflict
);

  logic [3:0]       destination [0:15];
  logic [15:0]      swap [0:3];
  logic [15:0]      level_valid [0:4];
  logic [3:0]       level_destination [0:4][0:15];
  logic [WIDTH-1:0] level_data [0:4][0:15];
  logic [3:0]       stage_conflict;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      destination[lane] = in_destination[4*lane +: 4];
    end
  end

  // Set each switch from the record at its lower input, else from the one at its upper input.
  // A record reaches position p before stage k from the block of p whose destination agrees
  // with p in its low k bits, so every setting is formed straight from the inputs.
  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      swap[stage] = '0;
      for (int low = 0; low < 16; low++) begin
        if (((low >> stage) & 1) == 0) begin
          logic low_valid;
          logic low_bit;
          logic high_valid;
          logic high_bit;

          low_valid = 1'b0;
          low_bit = 1'b0;
          high_valid = 1'b0;
          high_bit = 1'b0;
          for (int lane = 0; lane < 16; lane++) begin
            if (in_valid[lane] && (((lane ^ low) >> stage) == 0)
                && (((32'(destination[lane]) ^ low) & ((1 << stage) - 1)) == 0)) begin
              low_valid = 1'b1;
              low_bit = low_bit | destination[lane][stage];
            end
            if (in_valid[lane] && (((lane ^ (low + (1 << stage))) >> stage) == 0)
                && (((32'(destination[lane]) ^ low) & ((1 << stage) - 1)) == 0)) begin
              high_valid = 1'b1;
              high_bit = high_bit | destination[lane][stage];
            end
          end
          swap[stage][low] = low_valid ? low_bit : (high_valid & ~high_bit);
        end
      end
    end
  end

  // Route the records and their valid bits through stages at distances 1, 2, 4 and 8
  always_comb begin
    for (int position = 0; position < 16; position++) begin
      level_valid[0][position] = in_valid[position];
      level_destination[0][position] = destination[position];
      level_data[0][position] = in_data[WIDTH*position +: WIDTH];
    end

    stage_conflict = '0;
    for (int stage = 0; stage < 4; stage++) begin
      for (int low = 0; low < 16; low++) begin
        if (((low >> stage) & 1) == 0) begin
          int high;

          high = low + (1 << stage);
          if (level_valid[stage][low] && level_valid[stage][high]
              && level_destination[stage][low][stage] == level_destination[stage][high][stage]) begin
            stage_conflict[stage] = 1'b1;
          end

          level_valid[stage+1][low] = swap[stage][low] ? level_valid[stage][high] : level_valid[stage][low];
          level_valid[stage+1][high] = swap[stage][low] ? level_valid[stage][low] : level_valid[stage][high];
          level_destination[stage+1][low] = swap[stage][low] ? level_destination[stage][high]
                                                             : level_destination[stage][low];
          level_destination[stage+1][high] = swap[stage][low] ? level_destination[stage][low]
                                                              : level_destination[stage][high];
          level_data[stage+1][low] = swap[stage][low] ? level_data[stage][high] : level_data[stage][low];
          level_data[stage+1][high] = swap[stage][low] ? level_data[stage][low] : level_data[stage][high];
        end
      end
    end

    for (int position = 0; position < 16; position++) begin
      out_valid[position] = level_valid[4][position];
      out_data[WIDTH*position +: WIDTH] = level_data[4][position];
    end
  end

  // Flag two records that want one output of a switch
  assign conflict = |stage_conflict;

endmodule
