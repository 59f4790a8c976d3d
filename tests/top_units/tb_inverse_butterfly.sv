// Inverse butterfly compress testbench

module tb_inverse_butterfly;

  localparam int WIDTH = 4;

  logic [15:0]         in_valid;
  logic [63:0]         in_destination;
  logic [16*WIDTH-1:0] in_data;
  logic [15:0]         out_valid;
  logic [16*WIDTH-1:0] out_data;
  logic                conflict;

  int errors = 0;
  int routed = 0;
  int conflicts_seen = 0;

  rtu_inverse_butterfly #(
    .WIDTH (WIDTH)
  ) u_dut (
    .in_valid       (in_valid),
    .in_destination (in_destination),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .conflict       (conflict)
  );

  // Compress one mask to the low positions and check where each record lands
  task automatic check_mask(input logic [15:0] mask);
    int count;

    count = 0;
    for (int lane = 0; lane < 16; lane++) begin
      in_destination[4*lane +: 4] = 4'(count);
      in_data[WIDTH*lane +: WIDTH] = WIDTH'(lane);
      if (mask[lane]) begin
        count++;
      end
    end
    in_valid = mask;
    #1;

    if (conflict) begin
      errors++;
      if (errors <= 5) $display("FAIL mask %04h: switch conflict", mask);
    end
    count = 0;
    for (int position = 0; position < 16; position++) begin
      while (count < 16 && !mask[count]) begin
        count++;
      end
      if (count < 16) begin
        if (!out_valid[position] || out_data[WIDTH*position +: WIDTH] != WIDTH'(count)) begin
          errors++;
          if (errors <= 5) $display("FAIL mask %04h: position %0d holds %0d, valid %b, expected lane %0d",
                                    mask, position, out_data[WIDTH*position +: WIDTH], out_valid[position], count);
        end
        count++;
      end else if (out_valid[position]) begin
        errors++;
        if (errors <= 5) $display("FAIL mask %04h: position %0d valid past the last record", mask, position);
      end
    end
    routed++;
  endtask

  initial begin
    in_valid = '0;
    in_destination = '0;
    in_data = '0;

    // Route every order-preserving compress
    $display("checking all 65536 masks");
    for (int mask = 0; mask < 65536; mask++) begin
      check_mask(16'(mask));
    end
    $display("routed %0d masks", routed);

    // Show that the conflict flag is live: two records for one position
    for (int pair = 1; pair < 16; pair++) begin
      in_valid = 16'h0001 | (16'h0001 << pair);
      in_destination = '0;
      #1;
      if (conflict) conflicts_seen++;
    end
    if (conflicts_seen != 15) begin
      errors++;
      $display("FAIL conflict flag raised for %0d of 15 clashing pairs", conflicts_seen);
    end

    if (errors == 0) begin
      $display("PASS inverse butterfly: every compress routes without conflict");
    end else begin
      $display("FAIL inverse butterfly: %0d errors", errors);
    end
    $finish;
  end

endmodule
