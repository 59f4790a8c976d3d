// Node setup testbench

module rtu_node_setup_tb;
  import rtu_fp_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_slot = '0;
  logic [95:0] in_p = '0;
  logic [23:0] in_e = '0;
  logic [95:0] in_origin = '0;
  logic [95:0] in_dir = '0;
  logic        out_valid;
  logic [2:0]  out_slot;
  logic [95:0] out_s;
  logic [95:0] out_c;

  rtu_node_setup dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .in_p      (in_p),
    .in_e      (in_e),
    .in_origin (in_origin),
    .in_dir    (in_dir),
    .out_valid (out_valid),
    .out_slot  (out_slot),
    .out_s     (out_s),
    .out_c     (out_c)
  );

  always #5 clk = !clk;

  // Each input carries three vectors, one per axis.
  typedef struct {
    logic [2:0]  slot;
    logic [95:0] s;
    logic [95:0] c;
    string       vector[3];
  } expected_t;

  expected_t expected_queue[$];
  int        issue_queue[$];
  int        cycle = 0;
  int        checked = 0;
  int        errors = 0;

  // note when inputs are taken and compare every result as it leaves
  always @(posedge clk) begin
    if (in_valid) begin
      issue_queue.push_back(cycle);
    end
    if (out_valid) begin
      if (expected_queue.size() == 0) begin
        $error("result without a vector");
        errors++;
      end else begin
        expected_t expected;
        int issued;
        expected = expected_queue.pop_front();
        issued = issue_queue.pop_front();
        if (cycle - issued != SETUP_LATENCY) begin
          $error("latency %0d, expected %0d", cycle - issued, SETUP_LATENCY);
          errors++;
        end
        if (out_slot !== expected.slot) begin
          $error("slot %0d, expected %0d", out_slot, expected.slot);
          errors++;
        end
        for (int axis = 0; axis < 3; axis++) begin
          if (out_s[32 * axis +: 32] !== expected.s[32 * axis +: 32]
              || out_c[32 * axis +: 32] !== expected.c[32 * axis +: 32]) begin
            errors++;
            if (errors <= 10) begin
              $display("MISMATCH %s: got %08x %08x", expected.vector[axis],
                       out_s[32 * axis +: 32], out_c[32 * axis +: 32]);
            end
          end
          checked++;
          if (checked % 10000 == 0) begin
            $display("setup: %0d vectors checked, %0d errors", checked, errors);
          end
        end
      end
    end
    cycle++;
  end

  // drive three vectors a cycle, with idle cycles now and then
  initial begin
    string path;
    int file;
    int axis;
    int e;
    logic [31:0] p;
    logic [31:0] o;
    logic [31:0] d;
    logic [31:0] s;
    logic [31:0] c;
    expected_t expected;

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

    axis = 0;
    while ($fscanf(file, "%h %h %h %h %h %h", e, p, o, d, s, c) == 6) begin
      in_e[8 * axis +: 8] <= 8'(e);
      in_p[32 * axis +: 32] <= p;
      in_origin[32 * axis +: 32] <= o;
      in_dir[32 * axis +: 32] <= d;
      expected.s[32 * axis +: 32] = s;
      expected.c[32 * axis +: 32] = c;
      expected.vector[axis] = $sformatf("%02x %08x %08x %08x %08x %08x", e, p, o, d, s, c);
      axis++;
      if (axis == 3) begin
        axis = 0;
        expected.slot = 3'($urandom);
        in_slot <= expected.slot;
        in_valid <= 1'b1;
        expected_queue.push_back(expected);
        @(posedge clk);
        while ($urandom_range(5) == 0) begin
          in_valid <= 1'b0;
          in_p <= {$urandom, $urandom, $urandom};
          in_dir <= {$urandom, $urandom, $urandom};
          @(posedge clk);
        end
        in_valid <= 1'b0;
      end
    end
    $fclose(file);

    // repeat the last vector on the axes left over
    if (axis != 0) begin
      for (int rest = axis; rest < 3; rest++) begin
        in_e[8 * rest +: 8] <= 8'(e);
        in_p[32 * rest +: 32] <= p;
        in_origin[32 * rest +: 32] <= o;
        in_dir[32 * rest +: 32] <= d;
        expected.s[32 * rest +: 32] = s;
        expected.c[32 * rest +: 32] = c;
        expected.vector[rest] = expected.vector[axis - 1];
      end
      expected.slot = 3'($urandom);
      in_slot <= expected.slot;
      in_valid <= 1'b1;
      expected_queue.push_back(expected);
      @(posedge clk);
      in_valid <= 1'b0;
    end

    repeat (SETUP_LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d results missing", expected_queue.size());
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS rtu_node_setup: %0d vectors", checked);
    end else begin
      $error("FAIL rtu_node_setup: %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
