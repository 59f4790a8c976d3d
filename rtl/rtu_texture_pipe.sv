// Texture pass-through

module rtu_texture_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tex_in_valid,
  input  logic [7:0]   tex_in_tag,
  input  logic [255:0] tex_in_data,

  output logic         tex_out_valid,
  output logic [7:0]   tex_out_tag,
  output logic [255:0] tex_out_data
);

  logic         west_valid_q;
  logic         east_valid_q;
  logic [7:0]   west_tag_q;
  logic [255:0] west_data_q;
  logic [7:0]   east_tag_q;
  logic [255:0] east_data_q;
  logic         west_clk;
  logic         east_clk;

  // Clock both valid flops every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= tex_in_valid;
      east_valid_q <= west_valid_q;
    end
  end

  // Gate the west stage by the input valid
  rtu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (tex_in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_tag_q <= tex_in_tag;
    west_data_q <= tex_in_data;
  end

  // Gate the east stage by the west valid
  rtu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid_q),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_tag_q <= west_tag_q;
    east_data_q <= west_data_q;
  end

  assign tex_out_valid = east_valid_q;
  assign tex_out_tag = east_tag_q;
  assign tex_out_data = east_data_q;

endmodule
