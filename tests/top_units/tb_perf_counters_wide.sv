// Performance counters at the top's widths

module tb_perf_counters_wide;

  timeunit 1ps;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam longint CYCLES_TOP = (longint'(1) << PERF_CYCLE_BITS) - 1;
  localparam longint BUSY_TOP = (longint'(1) << PERF_BUSY_BITS) - 1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]           box_busy = '0;
  logic                       rays_waiting = 1'b0;
  logic                       perf_request = 1'b0;
  logic                       perf_acknowledge;
  logic                       perf_enable = 1'b0;
  logic                       perf_clear = 1'b0;
  logic                       perf_snapshot = 1'b0;
  logic [PERF_BUSY_BITS-1:0]  snapshot_busy;
  logic [PERF_CYCLE_BITS-1:0] snapshot_cycles;

  // the parameters as the top sets them
  rtu_perf_counters #(
    .CYCLE_BITS (PERF_CYCLE_BITS),
    .BUSY_BITS  (PERF_BUSY_BITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .box_busy         (box_busy),
    .rays_waiting     (rays_waiting),
    .lanes_full       (1'b0),
    .perf_request     (perf_request),
    .perf_acknowledge (perf_acknowledge),
    .perf_enable      (perf_enable),
    .perf_clear       (perf_clear),
    .perf_snapshot    (perf_snapshot),
    .perf_full_start  (1'b0),
    .snapshot_busy    (snapshot_busy),
    .snapshot_cycles  (snapshot_cycles)
  );

  int clk_half;
  int pclk_half;
  int errors = 0;
  int snapshots = 0;

  initial begin
    #($urandom_range(3000));
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #($urandom_range(9000));
    forever #(pclk_half) pclk = ~pclk;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL at %0t ps: %s", $time, message);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // one four-phase transfer from the pclk side, its data held throughout
  task automatic send(input logic enable, input logic clear, input logic snapshot);
    int waits;
    @(posedge pclk);
    perf_enable <= enable;
    perf_clear <= clear;
    perf_snapshot <= snapshot;
    @(posedge pclk);
    perf_request <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!perf_acknowledge && waits < 50);
    if (waits >= 50) fail("no acknowledge");
    @(posedge pclk);
    perf_request <= 1'b0;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (perf_acknowledge && waits < 50);
    if (waits >= 50) fail("acknowledge never fell");
  endtask

  task automatic snapshot_check(input logic enable, input longint busy, input longint cycles, input string what);
    send(enable, 1'b0, 1'b1);
    snapshots++;
    if (snapshot_busy != PERF_BUSY_BITS'(busy) || snapshot_cycles != PERF_CYCLE_BITS'(cycles))
      fail($sformatf("%s: snapshot busy %0d cycles %0d, expected %0d and %0d", what, snapshot_busy, snapshot_cycles,
                     busy, cycles));
    else
      $display("%s: busy %0d, cycles %0d", what, snapshot_busy, snapshot_cycles);
  endtask

  // Load both counters while nothing counts. The snapshot that follows shows whether the
  // values took, so the deposit itself is checked.
  task automatic preload(input longint busy, input longint cycles);
    @(negedge clk);
    force dut.cycles_q = PERF_CYCLE_BITS'(cycles);
    force dut.busy_count_q = PERF_BUSY_BITS'(busy);
    @(negedge clk);
    release dut.cycles_q;
    release dut.busy_count_q;
  endtask

  // rays waiting for some cycles, with the given lanes busy in each
  task automatic waiting_burst(input int cycles, input logic [LANES-1:0] lanes);
    @(posedge clk);
    box_busy <= lanes;
    rays_waiting <= 1'b1;
    wait_clk(cycles);
    rays_waiting <= 1'b0;
    @(posedge clk);
    box_busy <= '0;
    wait_clk(6);
  endtask

  initial begin
    int seed;
    longint busy;
    longint cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk_half = 500 + $urandom_range(150);
    pclk_half = 2250 + $urandom_range(500);
    $display("performance counters at %0d and %0d bits, seed %0d, clk %0d ps, pclk %0d ps", PERF_CYCLE_BITS,
             PERF_BUSY_BITS, seed, 2 * clk_half, 2 * pclk_half);

    // reset
    wait_clk(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(4);
    snapshot_check(1'b0, 0, 0, "after reset");

    // carry into the upper words
    send(1'b1, 1'b1, 1'b0);
    cycles = (longint'(1) << 32) - 3;
    busy = (longint'(1) << 32) - 20;
    preload(busy, cycles);
    snapshot_check(1'b1, busy, cycles, "preloaded below bit 32");
    waiting_burst(8, '1);
    snapshot_check(1'b1, busy + 16 * 8, cycles + 8, "counted across bit 32");

    // Preload five cycles short of the top, with PERF_BUSY at the most that it can hold
    // then. Every lane stays busy, so a counter that runs on past the top wraps.
    cycles = CYCLES_TOP - 5;
    busy = 16 * cycles;
    preload(busy, cycles);
    snapshot_check(1'b1, busy, cycles, "preloaded five cycles short of the top");
    waiting_burst(3, '1);
    snapshot_check(1'b1, busy + 16 * 3, cycles + 3, "three cycles short of the top");
    waiting_burst(20, '1);
    snapshot_check(1'b1, 16 * CYCLES_TOP, CYCLES_TOP, "stopped at the top");
    if (16 * CYCLES_TOP > BUSY_TOP) fail("PERF_BUSY cannot hold 16 lanes at the top of PERF_CYCLES");

    // they hold through more waiting cycles and through the enable turned off and on
    waiting_burst(40, '1);
    snapshot_check(1'b1, 16 * CYCLES_TOP, CYCLES_TOP, "still at the top");
    send(1'b0, 1'b0, 1'b0);
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(10, '1);
    snapshot_check(1'b1, 16 * CYCLES_TOP, CYCLES_TOP, "at the top after the enable turned off and on");

    // Reach the top with few lanes busy, so that PERF_BUSY stops well below its own top
    // and any count past the stop shows in it.
    send(1'b1, 1'b1, 1'b0);
    cycles = CYCLES_TOP - 2;
    busy = longint'(1) << 40;
    preload(busy, cycles);
    snapshot_check(1'b1, busy, cycles, "preloaded two cycles short of the top");
    waiting_burst(12, 16'h0101);
    snapshot_check(1'b1, busy + 2 * 2, CYCLES_TOP, "PERF_BUSY stopped with PERF_CYCLES");

    // a snapshot with a clear gives the values at the top, then they count from 0
    send(1'b1, 1'b1, 1'b1);
    if (snapshot_busy != PERF_BUSY_BITS'(busy + 4) || snapshot_cycles != PERF_CYCLE_BITS'(CYCLES_TOP))
      fail($sformatf("snapshot with a clear gave %0d and %0d", snapshot_busy, snapshot_cycles));
    waiting_burst(6, '1);
    snapshot_check(1'b1, 16 * 6, 6, "counting again after the clear");

    if (errors == 0) begin
      $display("PASS performance counters at %0d and %0d bits, seed %0d, %0d snapshots", PERF_CYCLE_BITS,
               PERF_BUSY_BITS, seed, snapshots);
    end else begin
      $display("FAIL performance counters at %0d and %0d bits, seed %0d: %0d errors", PERF_CYCLE_BITS,
               PERF_BUSY_BITS, seed, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL performance counters at full width: watchdog");
    $finish;
  end

endmodule
