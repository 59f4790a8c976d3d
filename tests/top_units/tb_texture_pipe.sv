// Texture pass-through testbench

module tb_texture_pipe;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         tex_in_valid = 1'b0;
  logic [7:0]   tex_in_tag = '0;
  logic [255:0] tex_in_data = '0;
  logic         tex_out_valid;
  logic [7:0]   tex_out_tag;
  logic [255:0] tex_out_data;

  rtu_texture_pipe u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tex_in_valid  (tex_in_valid),
    .tex_in_tag    (tex_in_tag),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_tag   (tex_out_tag),
    .tex_out_data  (tex_out_data)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int transfers = 0;
  int cycle = 0;
  int valid_percent = 50;

  // Transfers two and one cycles back, as the bench drove them
  logic         sent_valid [0:2];
  logic [263:0] sent_word [0:2];
  logic         reset_seen [0:2];
  logic [263:0] last_out;
  logic [263:0] last_west;
  logic         last_west_enable = 1'b1;
  logic         last_east_enable = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle++;

    // Check the output against the transfer of two cycles ago
    if (!rst_n) begin
      if (tex_out_valid && reset_seen[0]) fail("tex_out_valid high after the first reset edge");
    end else if (tex_out_valid != (sent_valid[1] && !reset_seen[1] && !reset_seen[0])) begin
      fail($sformatf("tex_out_valid %b, expected %b", tex_out_valid, sent_valid[1]));
    end else if (tex_out_valid) begin
      if ({tex_out_tag, tex_out_data} != sent_word[1]) fail("tag or data differs from the transfer two cycles back");
      transfers++;
    end

    // Hold the gated stages unless their gate was open
    if (cycle > 4 && !last_east_enable && {tex_out_tag, tex_out_data} != last_out) begin
      fail("east stage changed with its gate closed");
    end
    if (cycle > 4 && !last_west_enable && {u_dut.west_tag_q, u_dut.west_data_q} != last_west) begin
      fail("west stage changed with its gate closed");
    end
    last_out <= {tex_out_tag, tex_out_data};
    last_west <= {u_dut.west_tag_q, u_dut.west_data_q};
    last_west_enable <= tex_in_valid | scan_en;
    last_east_enable <= u_dut.west_valid_q | scan_en;

    sent_valid[1] <= sent_valid[0];
    sent_word[1] <= sent_word[0];
    reset_seen[1] <= reset_seen[0];
    sent_valid[0] <= tex_in_valid;
    sent_word[0] <= {tex_in_tag, tex_in_data};
    reset_seen[0] <= !rst_n;

    // Drive random transfers, with data changing also between them
    tex_in_valid <= ($urandom_range(99) < valid_percent);
    tex_in_tag <= 8'($urandom);
    for (int word = 0; word < 8; word++) begin
      tex_in_data[32*word +: 32] <= $urandom;
    end
  end

  initial begin
    int seed;
    int rates [4] = '{50, 100, 5, 80};

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("texture pipe testbench, seed %0d", seed);
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    reset_seen[0] = 1'b1;
    reset_seen[1] = 1'b1;

    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Random traffic at several rates
    foreach (rates[index]) begin
      valid_percent = rates[index];
      repeat (2000) @(posedge clk);
    end
    $display("random traffic: %0d transfers", transfers);

    // Reset in mid-traffic, then send in the first cycle after it
    valid_percent = 100;
    repeat (10) @(posedge clk);
    #0.1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (500) @(posedge clk);
    $display("reset in traffic checked");

    // Scan shift opens both gates
    valid_percent = 0;
    repeat (5) @(posedge clk);
    #0.1 scan_en = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if ({u_dut.west_tag_q, u_dut.west_data_q} == last_west) fail("west stage held while scan_en was high");
    scan_en = 1'b0;
    repeat (5) @(posedge clk);

    if (errors == 0) begin
      $display("PASS texture pipe, seed %0d, %0d transfers", seed, transfers);
    end else begin
      $display("FAIL texture pipe, seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
