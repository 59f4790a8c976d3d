// Ray port driver

`timescale 1ns/1ps

module ray_driver #(
  parameter int MAX_RAYS = 4096
) (
  input  logic         clk,
  output logic         ray_valid,
  output logic [255:0] ray_data,
  input  logic         ray_ready,

  // ray stream settings
  input  logic         enable,
  input  int           gap_percent,
  input  int           stop_index,

  // case index of the ray offered or next to offer
  output int           ray_index,
  output int           accepted_count
);

  logic [255:0] ray_memory [0:MAX_RAYS-1];

  initial begin
    ray_valid = 1'b0;
    ray_data = '0;
    ray_index = 0;
    accepted_count = 0;
  end

  task automatic load(input string path);
    $readmemh(path, ray_memory);
  endtask

  // offer rays in case order and hold each one until it is taken
  always @(posedge clk) begin
    int next_index;
    logic holding;

    next_index = ray_index;
    holding = ray_valid;
    if (ray_valid && ray_ready === 1'b1) begin
      next_index++;
      holding = 1'b0;
      accepted_count <= accepted_count + 1;
    end
    ray_index <= next_index;

    if (!holding) begin
      if (enable && next_index < stop_index && $urandom_range(99) >= gap_percent) begin
        ray_valid <= 1'b1;
        ray_data <= ray_memory[next_index];
      end else begin
        ray_valid <= 1'b0;
      end
    end
  end

endmodule
