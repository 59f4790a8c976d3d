// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  // chain table of the netlist under test: SCAN_CHAINS, SCAN_LENGTH, SCAN_INVERT
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int COMPARED = 128;
  localparam int PROGRESS = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are left open, so that an X reaching a chain from the logic shows.
`ifdef SCAN_TOP
  urmston_rtu dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rtu_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // both clocks in phase at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // Draw the bit that enters a chain at a given shift from a hash, so that no period hides a wrong length.
  function automatic logic pattern_bit(int chain, int shift);
    logic [31:0] mixed;
    mixed = 32'(shift) * 32'h9E3779B1 + 32'(chain) * 32'h7F4A7C15 + 32'h2545F491;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2AE35;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  int longest;
  int errors [SCAN_CHAINS];
  int checked [SCAN_CHAINS];
  int first_error [SCAN_CHAINS];
  int failed_chains;
  logic expected;

  initial begin
    // find the shifts needed
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("scan shift: %0d chains, longest %0d flops, %0d bits compared on each",
             SCAN_CHAINS, longest, COMPARED);

    // shift and compare each chain's output once its first bit has come through
    for (int shift = 0; shift < longest + COMPARED; shift++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        int offset;
        offset = shift + 1 - SCAN_LENGTH[chain];
        if (offset >= 0 && offset < COMPARED) begin
          expected = pattern_bit(chain, offset) ^ SCAN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = offset;
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, offset, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if ((shift + 1) % PROGRESS == 0) begin
        $display("scan shift: %0d of %0d shifts at %0t", shift + 1, longest + COMPARED, $time);
      end
    end

    // report each chain
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == COMPARED) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, SCAN_LENGTH[chain], COMPARED);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, SCAN_LENGTH[chain], errors[chain], checked[chain], first_error[chain]);
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
