// Plane unit testbench

module rtu_plane_unit_tb;
  import rtu_fp_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_q = '0;
  logic        in_round_up = 1'b0;
  logic [31:0] in_s = '0;
  logic [31:0] in_c = '0;
  logic        out_valid;
  logic [31:0] out_plane;

  rtu_plane_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_load     (in_valid),
    .in_q        (in_q),
    .in_round_up (in_round_up),
    .in_s        (in_s),
    .in_c        (in_c),
    .out_valid   (out_valid),
    .out_plane   (out_plane)
  );

  always #5 clk = !clk;

  // expected results in issue order
  logic [31:0] expected_queue[$];
  string       vector_queue[$];
  int          checked = 0;
  int          errors = 0;

  // compare every result as it leaves
  always @(posedge clk) begin
    if (out_valid) begin
      if (expected_queue.size() == 0) begin
        $error("result without a vector");
        errors++;
      end else begin
        logic [31:0] expected;
        string vector;
        expected = expected_queue.pop_front();
        vector = vector_queue.pop_front();
        if (out_plane !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s: got %08x", vector, out_plane);
          end
        end
        checked++;
        if (checked % 10000 == 0) begin
          $display("plane: %0d vectors checked, %0d errors", checked, errors);
        end
      end
    end
  end

  // drive vectors, with idle cycles now and then
  initial begin
    string path;
    int file;
    int q;
    int round_up;
    logic [31:0] s;
    logic [31:0] c;
    logic [31:0] expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    while ($fscanf(file, "%h %h %h %h %h", q, s, c, round_up, expected) == 5) begin
      while ($urandom_range(7) == 0) begin
        in_valid <= 1'b0;
        in_q <= 8'($urandom);
        in_s <= $urandom;
        in_c <= $urandom;
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_q <= 8'(q);
      in_round_up <= round_up[0];
      in_s <= s;
      in_c <= c;
      expected_queue.push_back(expected);
      vector_queue.push_back($sformatf("%02x %08x %08x %0d %08x", q, s, c, round_up, expected));
      @(posedge clk);
    end
    in_valid <= 1'b0;
    $fclose(file);

    repeat (PLANE_LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d results missing", expected_queue.size());
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS rtu_plane_unit: %0d vectors", checked);
    end else begin
      $error("FAIL rtu_plane_unit: %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
