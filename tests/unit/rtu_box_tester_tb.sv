// Box tester testbench

module rtu_box_tester_tb;
  import rtu_fp_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_slot = '0;
  logic [1:0]  in_child = '0;
  logic        in_last = 1'b0;
  logic [23:0] in_qlo = '0;
  logic [23:0] in_qhi = '0;
  logic        in_leaf = 1'b0;
  logic [31:0] in_ref = '0;
  logic [95:0] in_s = '0;
  logic [95:0] in_c = '0;
  logic [2:0]  in_dir_sign = '0;
  logic [31:0] in_tmin = '0;
  logic [31:0] in_tmax = '0;
  logic        out_valid;
  logic [2:0]  out_slot;
  logic [1:0]  out_child;
  logic        out_last;
  logic        out_leaf;
  logic [31:0] out_ref;
  logic        out_hit;
  logic [31:0] out_entry;
  logic [31:0] out_exit;

  rtu_box_tester dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_slot     (in_slot),
    .in_child    (in_child),
    .in_last     (in_last),
    .in_qlo      (in_qlo),
    .in_qhi      (in_qhi),
    .in_leaf     (in_leaf),
    .in_ref      (in_ref),
    .in_s        (in_s),
    .in_c        (in_c),
    .in_dir_sign (in_dir_sign),
    .in_tmin     (in_tmin),
    .in_tmax     (in_tmax),
    .out_valid   (out_valid),
    .out_slot    (out_slot),
    .out_child   (out_child),
    .out_last    (out_last),
    .out_leaf    (out_leaf),
    .out_ref     (out_ref),
    .out_hit     (out_hit),
    .out_entry   (out_entry),
    .out_exit    (out_exit)
  );

  always #5 clk = !clk;

  typedef struct {
    logic [2:0]  slot;
    logic [1:0]  child;
    logic        last;
    logic        leaf;
    logic [31:0] reference;
    logic        hit;
    logic [31:0] entry;
    logic [31:0] exit_distance;
    string       vector;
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
        if (cycle - issued != TESTER_LATENCY) begin
          $error("latency %0d, expected %0d", cycle - issued, TESTER_LATENCY);
          errors++;
        end
        if (out_slot !== expected.slot || out_child !== expected.child
            || out_last !== expected.last || out_leaf !== expected.leaf
            || out_ref !== expected.reference) begin
          $error("child fields changed on their way through");
          errors++;
        end
        if (out_hit !== expected.hit || out_entry !== expected.entry
            || out_exit !== expected.exit_distance) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s: got %0d %08x %08x", expected.vector, out_hit, out_entry, out_exit);
          end
        end
        checked++;
        if (checked % 10000 == 0) begin
          $display("tester: %0d vectors checked, %0d errors", checked, errors);
        end
      end
    end
    cycle++;
  end

  // check the compare functions that the lane control uses
  function automatic logic reference_nan(logic [31:0] a);
    return (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  endfunction

  function automatic logic signed [32:0] reference_value(logic [31:0] a);
    logic signed [32:0] magnitude;
    magnitude = (a[30:23] == 8'd0) ? 33'sd0 : $signed({2'b00, a[30:0]});
    return a[31] ? -magnitude : magnitude;
  endfunction

  function automatic void check_compare(logic [31:0] a, logic [31:0] b);
    logic unordered;
    unordered = reference_nan(a) || reference_nan(b);
    if (fp_greater(a, b) !== (!unordered && (reference_value(a) > reference_value(b)))
        || fp_less(a, b) !== (!unordered && (reference_value(a) < reference_value(b)))
        || fp_is_nan(a) !== reference_nan(a)) begin
      $error("compare functions disagree on %08x %08x", a, b);
      errors++;
    end
  endfunction

  // drive one child every two or more cycles
  initial begin
    string path;
    int file;
    logic [23:0] qlo;
    logic [23:0] qhi;
    logic [95:0] s;
    logic [95:0] c;
    int dir_sign;
    logic [31:0] tmin;
    logic [31:0] tmax;
    int hit;
    logic [31:0] entry;
    logic [31:0] exit_distance;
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

    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h",
                   qlo, qhi, s, c, dir_sign, tmin, tmax, hit, entry, exit_distance) == 10) begin
      expected.slot = 3'($urandom);
      expected.child = 2'($urandom);
      expected.last = 1'($urandom);
      expected.leaf = 1'($urandom);
      expected.reference = $urandom;
      expected.hit = hit[0];
      expected.entry = entry;
      expected.exit_distance = exit_distance;
      expected.vector = $sformatf("%06x %06x %024x %024x %0d %08x %08x %0d %08x %08x",
                                  qlo, qhi, s, c, dir_sign, tmin, tmax, hit, entry, exit_distance);
      expected_queue.push_back(expected);
      check_compare(tmin, tmax);
      check_compare(entry, exit_distance);
      check_compare(s[31:0], c[31:0]);
      check_compare(c[63:32], s[63:32]);
      check_compare(tmin, entry);
      in_valid <= 1'b1;
      in_slot <= expected.slot;
      in_child <= expected.child;
      in_last <= expected.last;
      in_leaf <= expected.leaf;
      in_ref <= expected.reference;
      in_qlo <= qlo;
      in_qhi <= qhi;
      in_s <= s;
      in_c <= c;
      in_dir_sign <= 3'(dir_sign);
      in_tmin <= tmin;
      in_tmax <= tmax;
      @(posedge clk);

      // inputs are sampled only with in_valid, so scramble them between children
      do begin
        in_valid <= 1'b0;
        in_qlo <= 24'($urandom);
        in_qhi <= 24'($urandom);
        in_s <= {$urandom, $urandom, $urandom};
        in_c <= {$urandom, $urandom, $urandom};
        in_dir_sign <= 3'($urandom);
        in_tmin <= $urandom;
        in_tmax <= $urandom;
        in_ref <= $urandom;
        @(posedge clk);
      end while ($urandom_range(3) == 0);
    end
    in_valid <= 1'b0;
    $fclose(file);

    repeat (TESTER_LATENCY + 2) @(posedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d results missing", expected_queue.size());
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS rtu_box_tester: %0d vectors", checked);
    end else begin
      $error("FAIL rtu_box_tester: %0d of %0d vectors wrong", errors, checked);
    end
    $finish;
  end

endmodule
