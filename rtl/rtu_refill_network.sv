// Refill network

module rtu_refill_network
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic [SEND_POSITIONS*SEND_POSITIONS-1:0]  send_rank,
  input  logic [STAGES*PAIRS-1:0]                   crossed,
  input  logic [2*SEND_POSITIONS-1:0]               send_beat,
  input  logic [9*SEND_POSITIONS-1:0]               send_ray_id,
  input  logic [64*SEND_POSITIONS-1:0]              send_data,
  output logic [LANES-1:0]                          refill_valid,
  output logic [2*LANES-1:0]                        refill_beat,
  output logic [9*LANES-1:0]                        refill_ray_id,
  output logic [64*LANES-1:0]                       refill_data
);

  localparam int WIDTH = 2 + 9 + 64;

  logic [WIDTH-1:0]       payload [0:SEND_POSITIONS-1];
  logic [LANES-1:0]       ordered_valid;
  logic [LANES*WIDTH-1:0] ordered_data;
  logic [LANES*WIDTH-1:0] lane_data;

  always_comb begin
    // Gather each position's beat
    for (int position = 0; position < SEND_POSITIONS; position++) begin
      payload[position] = {send_beat[2*position +: 2], send_ray_id[9*position +: 9], send_data[64*position +: 64]};
    end

    // Order the beats by target lane into the low network inputs.
    // An idle position has no rank bit set.
    ordered_valid = '0;
    ordered_data = '0;
    for (int input_index = 0; input_index < SEND_POSITIONS; input_index++) begin
      for (int position = 0; position < SEND_POSITIONS; position++) begin
        if (send_rank[SEND_POSITIONS*position + input_index]) begin
          ordered_valid[input_index] = 1'b1;
          ordered_data[WIDTH*input_index +: WIDTH] = ordered_data[WIDTH*input_index +: WIDTH] | payload[position];
        end
      end
    end
  end

  // Expand to the lanes
  rtu_refill_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .crossed   (crossed),
    .in_valid  (ordered_valid),
    .in_data   (ordered_data),
    .out_valid (refill_valid),
    .out_data  (lane_data)
  );

  always_comb begin
    // Split the lane outputs
    for (int lane = 0; lane < LANES; lane++) begin
      {refill_beat[2*lane +: 2], refill_ray_id[9*lane +: 9], refill_data[64*lane +: 64]} = lane_data[WIDTH*lane +: WIDTH];
    end
  end

endmodule
