// Performance counters testbench

module tb_perf_counters;

  timeunit 1ps;
  timeprecision 1ps;

  import rtu_pkg::*;

  localparam int CYCLE_BITS = 6;
  localparam int BUSY_BITS = 10;
  localparam longint CYCLES_TOP = (longint'(1) << CYCLE_BITS) - 1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]      box_busy = '0;
  logic                  rays_waiting = 1'b0;
  logic                  lanes_full = 1'b0;
  logic                  perf_request = 1'b0;
  logic                  perf_acknowledge;
  logic                  perf_enable = 1'b0;
  logic                  perf_clear = 1'b0;
  logic                  perf_snapshot = 1'b0;
  logic                  perf_full_start = 1'b0;
  logic [BUSY_BITS-1:0]  snapshot_busy;
  logic [CYCLE_BITS-1:0] snapshot_cycles;

  rtu_perf_counters #(
    .CYCLE_BITS (CYCLE_BITS),
    .BUSY_BITS  (BUSY_BITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .box_busy         (box_busy),
    .rays_waiting     (rays_waiting),
    .lanes_full       (lanes_full),
    .perf_request     (perf_request),
    .perf_acknowledge (perf_acknowledge),
    .perf_enable      (perf_enable),
    .perf_clear       (perf_clear),
    .perf_snapshot    (perf_snapshot),
    .perf_full_start  (perf_full_start),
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

  // Model of the counters from the specification. A lane's report reaches box_busy one
  // cycle after its tester cycle, and is counted against the waiting and lanes-full
  // conditions of that tester cycle. A transfer is taken in the cycle before the
  // acknowledge rises, so each edge is worked out one cycle late.
  int busy_history [4];
  logic waiting_history [4];
  logic full_history [4];
  logic model_enable = 1'b0;
  logic model_full_start = 1'b0;
  logic model_started = 1'b0;
  longint model_busy = 0;
  longint model_cycles = 0;
  longint model_snapshot_busy = 0;
  longint model_snapshot_cycles = 0;
  logic last_acknowledge = 1'b0;
  logic last_reset_n = 1'b0;
  logic [3:0] last_transfer = '0;
  int transfers = 0;
  int full_starts = 0;

  initial begin
    for (int stage = 0; stage < 4; stage++) begin
      busy_history[stage] = 0;
      waiting_history[stage] = 1'b0;
      full_history[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic transfer;
    logic started;
    logic count;

    transfer = perf_acknowledge === 1'b1 && last_acknowledge === 1'b0;
    if (transfer) transfers++;
    started = !model_full_start || model_started || full_history[3];
    count = model_enable && started && waiting_history[3] && model_cycles != CYCLES_TOP;
    if (transfer && last_transfer[2]) begin
      model_snapshot_busy = last_reset_n ? model_busy : 0;
      model_snapshot_cycles = last_reset_n ? model_cycles : 0;
    end
    if (!last_reset_n || (transfer && last_transfer[1])) begin
      model_busy = 0;
      model_cycles = 0;
    end else if (count) begin
      model_busy += longint'(busy_history[2]);
      model_cycles++;
    end
    if (!last_reset_n || !model_enable || (transfer && last_transfer[1])) begin
      model_started = 1'b0;
    end else if (full_history[3]) begin
      if (!model_started && model_full_start) full_starts++;
      model_started = 1'b1;
    end
    if (!last_reset_n) begin
      model_enable = 1'b0;
      model_full_start = 1'b0;
    end else if (transfer) begin
      model_enable = last_transfer[0];
      model_full_start = last_transfer[3];
    end

    for (int stage = 3; stage > 0; stage--) begin
      busy_history[stage] = busy_history[stage - 1];
      waiting_history[stage] = waiting_history[stage - 1];
      full_history[stage] = full_history[stage - 1];
    end
    busy_history[0] = $countones(box_busy);
    waiting_history[0] = rays_waiting;
    full_history[0] = lanes_full;
    last_acknowledge = perf_acknowledge;
    last_reset_n = rst_n;
    last_transfer = {perf_full_start, perf_snapshot, perf_clear, perf_enable};
  end

  // The acknowledge must follow the request, also in a clk reset
  always @(posedge pclk) begin
    if ($isunknown(perf_acknowledge)) fail("perf_acknowledge unknown");
  end

  // One four-phase transfer from the pclk side, with its data held throughout. The full
  // start bit is a level, as in PERF_CONTROL.
  logic full_start_level = 1'b0;

  task automatic send(input logic enable, input logic clear, input logic snapshot);
    int waits;
    @(posedge pclk);
    perf_enable <= enable;
    perf_clear <= clear;
    perf_snapshot <= snapshot;
    perf_full_start <= full_start_level;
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

  // take a snapshot and compare it with the model and, where given, exact values
  task automatic snapshot_check(input logic enable, input longint busy, input longint cycles, input string what);
    send(enable, 1'b0, 1'b1);
    snapshots++;
    if (snapshot_busy != BUSY_BITS'(model_snapshot_busy) || snapshot_cycles != CYCLE_BITS'(model_snapshot_cycles))
      fail($sformatf("%s: snapshot busy %0d cycles %0d, model %0d and %0d", what, snapshot_busy, snapshot_cycles,
                     model_snapshot_busy, model_snapshot_cycles));
    if (busy >= 0 && (snapshot_busy != BUSY_BITS'(busy) || snapshot_cycles != CYCLE_BITS'(cycles)))
      fail($sformatf("%s: snapshot busy %0d cycles %0d, expected %0d and %0d", what, snapshot_busy, snapshot_cycles,
                     busy, cycles));
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // drive random reports, waiting and lanes-full cycles for some cycles
  task automatic random_traffic(input int cycles, input int waiting_percent, input int full_percent = 0);
    repeat (cycles) begin
      @(posedge clk);
      box_busy <= LANES'($urandom);
      rays_waiting <= $urandom_range(99) < waiting_percent;
      lanes_full <= $urandom_range(99) < full_percent;
    end
    @(posedge clk);
    box_busy <= '0;
    rays_waiting <= 1'b0;
    lanes_full <= 1'b0;
  endtask

  // rays waiting with every lane busy for some cycles, the lanes never full
  task automatic waiting_burst(input int cycles);
    @(posedge clk);
    box_busy <= '1;
    rays_waiting <= 1'b1;
    wait_clk(cycles);
    rays_waiting <= 1'b0;
    @(posedge clk);
    box_busy <= '0;
  endtask

  // The same with the lanes full in one cycle only, after the given number of waiting
  // cycles. The lanes-full cycle and the waiting cycles after it count.
  task automatic full_burst(input int waiting, input int counted);
    @(posedge clk);
    box_busy <= '1;
    rays_waiting <= 1'b1;
    wait_clk(waiting);
    lanes_full <= 1'b1;
    @(posedge clk);
    lanes_full <= 1'b0;
    wait_clk(counted - 1);
    rays_waiting <= 1'b0;
    @(posedge clk);
    box_busy <= '0;
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk_half = 500 + $urandom_range(150);
    pclk_half = 2250 + $urandom_range(500);
    $display("performance counters testbench, seed %0d, clk %0d ps, pclk %0d ps", seed, 2 * clk_half, 2 * pclk_half);

    // reset, then a transfer in reset
    wait_clk(4);
    snapshot_check(1'b1, 0, 0, "snapshot in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(4);
    snapshot_check(1'b0, 0, 0, "snapshot after reset");

    // nothing counts with the enable off
    random_traffic(20, 100);
    wait_clk(6);
    snapshot_check(1'b0, 0, 0, "enable off");

    // A single waiting cycle counts the reports of the next cycle only: all 16 lanes.
    // Reports a cycle early or late must not count.
    send(1'b1, 1'b1, 1'b0);
    @(posedge clk);
    box_busy <= 16'h0001;
    @(posedge clk);
    box_busy <= '0;
    rays_waiting <= 1'b1;
    @(posedge clk);
    box_busy <= '1;
    rays_waiting <= 1'b0;
    @(posedge clk);
    box_busy <= 16'h0003;
    @(posedge clk);
    box_busy <= '0;
    wait_clk(6);
    snapshot_check(1'b1, 16, 1, "one waiting cycle");

    // reports with no waiting cycle count nothing
    @(posedge clk);
    box_busy <= '1;
    wait_clk(8);
    box_busy <= '0;
    wait_clk(6);
    snapshot_check(1'b1, 16, 1, "reports without waiting");

    // random traffic against the model, with snapshots while counting
    for (int round = 0; round < 4; round++) begin
      send(1'b1, 1'b1, 1'b0);
      fork
        random_traffic(40, 70);
        snapshot_check(1'b1, -1, 0, "snapshot while counting");
      join
      wait_clk(6);
      snapshot_check(1'b1, -1, 0, "random traffic");
    end

    // Full start: the counters wait after the enable for the lanes-full cycle, which
    // counts, and count on after it. A start one cycle early or late changes the count.
    full_start_level = 1'b1;
    send(1'b1, 1'b1, 1'b0);
    waiting_burst(12);
    wait_clk(6);
    snapshot_check(1'b1, 0, 0, "full start before the lanes were full");
    full_burst(10, 5);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 5, 5, "full start in the lanes-full cycle");
    waiting_burst(7);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 12, 12, "counting on after the lanes-full cycle");

    // a clear while started arms the full start again
    send(1'b1, 1'b1, 1'b0);
    waiting_burst(8);
    wait_clk(6);
    snapshot_check(1'b1, 0, 0, "full start after a clear");
    full_burst(3, 4);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 4, 4, "full start again after a clear");

    // so does the enable turned off and on
    send(1'b0, 1'b0, 1'b0);
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(8);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 4, 4, "full start after the enable came back");

    // bit 3 is taken with every transfer: clear, the counters count from the transfer
    full_start_level = 1'b0;
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(5);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 9, 9, "full start turned off");

    // set again while not started, they wait for the lanes-full cycle
    full_start_level = 1'b1;
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(5);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 9, 9, "full start turned on before the lanes were full");

    // changed while started, it does not stop them
    full_burst(2, 3);
    wait_clk(6);
    full_start_level = 1'b0;
    send(1'b1, 1'b0, 1'b0);
    full_start_level = 1'b1;
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(4);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 16, 16, "full start changed while started");

    // a clk reset in mid-count drops the started state
    fork
      waiting_burst(30);
      begin
        wait_clk(10);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clk(4);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    send(1'b1, 1'b0, 1'b0);
    waiting_burst(8);
    wait_clk(6);
    snapshot_check(1'b1, 0, 0, "full start after a clk reset");
    full_burst(2, 3);
    wait_clk(6);
    snapshot_check(1'b1, 16 * 3, 3, "full start again after a clk reset");

    // random lanes-full cycles and bit 3 per transfer against the model
    for (int round = 0; round < 6; round++) begin
      full_start_level = $urandom_range(1);
      send(1'b1, $urandom_range(1), 1'b0);
      fork
        random_traffic(40, 70, 4);
        begin
          full_start_level = $urandom_range(1);
          snapshot_check(1'b1, -1, 0, "snapshot with random lanes-full cycles");
        end
      join
      wait_clk(6);
      snapshot_check(1'b1, -1, 0, "random lanes-full cycles");
    end
    full_start_level = 1'b0;

    // both counters stop together at the top of the cycle counter
    send(1'b1, 1'b1, 1'b0);
    @(posedge clk);
    box_busy <= '1;
    rays_waiting <= 1'b1;
    wait_clk(int'(CYCLES_TOP) + 20);
    snapshot_check(1'b1, 16 * CYCLES_TOP, CYCLES_TOP, "stopped at the top");
    wait_clk(20);
    snapshot_check(1'b1, 16 * CYCLES_TOP, CYCLES_TOP, "still at the top");

    // a snapshot with a clear gives the values from before the clear
    send(1'b0, 1'b1, 1'b1);
    if (snapshot_busy != BUSY_BITS'(16 * CYCLES_TOP) || snapshot_cycles != CYCLE_BITS'(CYCLES_TOP))
      fail($sformatf("snapshot with a clear gave %0d and %0d", snapshot_busy, snapshot_cycles));
    wait_clk(10);
    snapshot_check(1'b0, 0, 0, "after the clear");

    // a clear with rays waiting drops the counts of its own cycle
    send(1'b1, 1'b0, 1'b0);
    wait_clk(20);
    send(1'b1, 1'b1, 1'b0);
    wait_clk(10);
    snapshot_check(1'b1, -1, 0, "counting on after a clear");
    if (snapshot_cycles == 0) fail("nothing counted after a clear with rays waiting");

    // a clk reset in mid-count clears the counters and the enable, but keeps the snapshot
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(3);
    if (snapshot_cycles == 0) fail("snapshot lost in a clk reset");
    wait_clk(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(30);
    snapshot_check(1'b0, 0, 0, "after a clk reset, before the enable comes back");
    send(1'b1, 1'b0, 1'b0);
    wait_clk(20);
    snapshot_check(1'b1, -1, 0, "after the enable came back");
    if (snapshot_cycles == 0) fail("nothing counted after the enable came back");
    box_busy <= '0;
    rays_waiting <= 1'b0;

    if (errors == 0) begin
      $display("PASS performance counters, seed %0d, %0d snapshots, %0d transfers, %0d full starts", seed, snapshots,
               transfers, full_starts);
    end else begin
      $display("FAIL performance counters, seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL performance counters: watchdog");
    $finish;
  end

endmodule
