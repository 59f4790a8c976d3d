// APB registers and configuration crossing testbench

module tb_apb_crossing;

  timeunit 1ps;
  timeprecision 1ps;

  import rtu_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic presetn_pin = 1'b0;
  logic test_mode = 1'b0;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        reset_sync_n;
  logic        reset_stage_q;
  logic        reset_spine_n_q;
  logic        preset_sync_n;

  logic        config_request;
  logic        config_acknowledge;
  logic [31:0] config_root;
  logic [31:0] config_node_base;
  logic [9:0]  config_watermark_low;
  logic [9:0]  config_watermark_high;
  logic        status_request;
  logic        status_acknowledge;
  logic [13:0] status_data;
  logic        perf_request;
  logic        perf_acknowledge;
  logic        perf_enable;
  logic        perf_clear;
  logic        perf_snapshot;
  logic        perf_full_start;
  logic        lanes_full = 1'b0;
  logic [PERF_BUSY_BITS-1:0]  perf_busy;
  logic [PERF_CYCLE_BITS-1:0] perf_cycles;

  logic [9:0]  occupancy = '0;
  logic        leaf_empty = 1'b1;
  logic        cfg_ready;
  logic [31:0] cfg_root;
  logic [31:0] cfg_node_base;
  logic [9:0]  watermark_high;

  // Resets as the top builds them
  rtu_reset_sync u_reset_sync (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_pin_n  (rst_pin_n),
    .reset_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_q <= reset_sync_n;
    reset_spine_n_q <= reset_stage_q;
  end

  rtu_reset_sync u_preset_sync (
    .clk          (pclk),
    .test_mode    (test_mode),
    .reset_pin_n  (presetn_pin),
    .reset_sync_n (preset_sync_n)
  );

  rtu_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .presetn               (preset_sync_n),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .config_request        (config_request),
    .config_acknowledge    (config_acknowledge),
    .config_root           (config_root),
    .config_node_base      (config_node_base),
    .config_watermark_low  (config_watermark_low),
    .config_watermark_high (config_watermark_high),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_data           (status_data),
    .perf_request          (perf_request),
    .perf_acknowledge      (perf_acknowledge),
    .perf_enable           (perf_enable),
    .perf_clear            (perf_clear),
    .perf_snapshot         (perf_snapshot),
    .perf_full_start       (perf_full_start),
    .perf_busy             (perf_busy),
    .perf_cycles           (perf_cycles)
  );

  // counters with every lane busy and rays always waiting
  rtu_perf_counters u_perf_counters (
    .clk              (clk),
    .rst_n            (reset_spine_n_q),
    .box_busy         ('1),
    .rays_waiting     (1'b1),
    .lanes_full       (lanes_full),
    .perf_request     (perf_request),
    .perf_acknowledge (perf_acknowledge),
    .perf_enable      (perf_enable),
    .perf_clear       (perf_clear),
    .perf_snapshot    (perf_snapshot),
    .perf_full_start  (perf_full_start),
    .snapshot_busy    (perf_busy),
    .snapshot_cycles  (perf_cycles)
  );

  rtu_config_sync u_config_sync (
    .clk                   (clk),
    .rst_n                 (reset_spine_n_q),
    .config_request        (config_request),
    .config_acknowledge    (config_acknowledge),
    .config_root           (config_root),
    .config_node_base      (config_node_base),
    .config_watermark_low  (config_watermark_low),
    .config_watermark_high (config_watermark_high),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_data           (status_data),
    .occupancy             (occupancy),
    .leaf_empty            (leaf_empty),
    .cfg_ready             (cfg_ready),
    .cfg_root              (cfg_root),
    .cfg_node_base         (cfg_node_base),
    .watermark_high        (watermark_high)
  );

  // Clocks with a random period and phase for each seed
  int clk_half;
  int pclk_half;

  initial begin
    #($urandom_range(3000));
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #($urandom_range(9000));
    forever #(pclk_half) pclk = ~pclk;
  end

  // Shadow of the APB registers
  logic [31:0] shadow_root;
  logic [31:0] shadow_node_base;
  logic [9:0]  shadow_low;
  logic [9:0]  shadow_high;
  logic [31:0] root_history [$];
  logic [31:0] base_history [$];

  int errors = 0;
  int accesses = 0;
  int applies = 0;
  int held_back = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL at %0t ps: %s", $time, message);
  endtask

  function automatic bit in_history(input logic [31:0] value, input logic [31:0] history [$]);
    foreach (history[index]) begin
      if (history[index] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Apply only while the pool is empty, and only values that were written
  logic [31:0] last_root;
  logic [31:0] last_base;
  logic [9:0]  last_occupancy;
  logic        last_in_reset;

  always @(posedge clk) begin
    if (reset_spine_n_q && !last_in_reset) begin
      if ((cfg_root != last_root || cfg_node_base != last_base) && last_occupancy != '0) begin
        fail($sformatf("configuration changed while occupancy was %0d", last_occupancy));
      end
      if (cfg_root != last_root || cfg_node_base != last_base) applies++;
      if (!in_history(cfg_root, root_history)) fail($sformatf("cfg_root %08h was never written", cfg_root));
      if (!in_history(cfg_node_base, base_history)) fail($sformatf("cfg_node_base %08h was never written", cfg_node_base));
    end
    if (!reset_spine_n_q && cfg_ready) fail("cfg_ready high in reset");
    last_root <= cfg_root;
    last_base <= cfg_node_base;
    last_occupancy <= occupancy;
    last_in_reset <= !reset_spine_n_q;
  end

  // Become ready only with the values the APB side holds
  bit check_rise = 1'b0;
  int ready_rises = 0;
  logic last_ready = 1'b0;

  always @(posedge clk) begin
    if (cfg_ready && !last_ready && check_rise) begin
      ready_rises++;
      if (cfg_root != shadow_root) fail("cfg_ready rose before the current ROOT was applied");
      if (watermark_high != shadow_high) fail("cfg_ready rose before the watermarks were captured");
    end
    last_ready <= cfg_ready;
  end

  // Change held data only while the handshake is idle
  logic [83:0] last_config_hold;
  logic [13:0] last_status_hold;
  logic        last_config_request;
  logic        last_config_acknowledge;
  logic        last_status_request;
  logic        last_status_acknowledge;

  always @(posedge pclk) begin
    if ({config_root, config_node_base, config_watermark_low, config_watermark_high} != last_config_hold
        && (last_config_request || last_config_acknowledge)) begin
      fail("held configuration changed during a handshake");
    end
    last_config_hold <= {config_root, config_node_base, config_watermark_low, config_watermark_high};
    last_config_request <= config_request;
    last_config_acknowledge <= config_acknowledge;
  end

  always @(posedge clk) begin
    if (status_data != last_status_hold && last_status_acknowledge) begin
      fail("held status changed during a handshake");
    end
    last_status_hold <= status_data;
    last_status_request <= status_request;
    last_status_acknowledge <= status_acknowledge;
  end

  // Capture a snapshot only after it has been still for a pclk cycle
  logic [13:0] status_at_last_pclk;

  always @(posedge pclk) begin
    if (u_apb_regs.status_capture && status_data != status_at_last_pclk) fail("status captured while it changed");
    status_at_last_pclk <= status_data;
  end

  // Empty the pool in a clk reset as the ray path does
  always @(posedge clk) begin
    if (!reset_spine_n_q) occupancy <= '0;
  end

  // Accept nothing on APB while its logic is in reset
  always @(posedge pclk) begin
    if (!preset_sync_n && apb_pready) fail("apb_pready high in reset");
    if (preset_sync_n && !apb_pready) fail("apb_pready low out of reset");
  end

  // One APB transfer; the access phase waits for pready
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready && waits < 100) begin
      waits++;
      @(posedge pclk);
    end
    if (waits >= 100) fail("APB transfer never completed");
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    apb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write to %03h gave pslverr", address));
    case (address)
      ADDR_ROOT: begin
        shadow_root = data;
        root_history.push_back(data);
      end
      ADDR_NODE_BASE: begin
        shadow_node_base = data;
        base_history.push_back(data);
      end
      ADDR_POOL_WATERMARK: begin
        shadow_low = data[9:0];
        shadow_high = data[25:16];
      end
      default: ;
    endcase
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;

    apb_transfer(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read of %03h gave pslverr", address));
    if (value != expected) fail($sformatf("read %03h gave %08h, expected %08h", address, value, expected));
  endtask

  task automatic check_shadow();
    check_register(ADDR_ROOT, shadow_root);
    check_register(ADDR_NODE_BASE, shadow_node_base);
    check_register(ADDR_POOL_WATERMARK, {6'd0, shadow_high, 6'd0, shadow_low});
  endtask

  task automatic check_status(input logic expect_pending);
    logic [31:0] value;
    logic        error;
    logic [31:0] expected;

    apb_transfer(1'b0, ADDR_STATUS, '0, value, error);
    expected = {12'd0, occupancy >= shadow_high, occupancy < shadow_low, expect_pending,
                occupancy == '0 && leaf_empty, 6'd0, occupancy};
    if (error) fail("STATUS read gave pslverr");
    if (value != expected) fail($sformatf("STATUS %08h, expected %08h", value, expected));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Let the crossing refresh, then hold the occupancy and check everything applied
  task automatic settle_and_check();
    @(posedge clk);
    occupancy <= '0;
    wait_pclk(40);
    if (!cfg_ready) fail("cfg_ready low after settling");
    if (cfg_root != shadow_root) fail($sformatf("cfg_root %08h, expected %08h", cfg_root, shadow_root));
    if (cfg_node_base != shadow_node_base) fail($sformatf("cfg_node_base %08h, expected %08h", cfg_node_base, shadow_node_base));
    if (watermark_high != shadow_high) fail($sformatf("watermark_high %0d, expected %0d", watermark_high, shadow_high));
    check_status(1'b0);
  endtask

  task automatic reset_shadow();
    shadow_root = '0;
    shadow_node_base = '0;
    shadow_low = WATERMARK_LOW_RESET;
    shadow_high = WATERMARK_HIGH_RESET;
    root_history.push_back('0);
    base_history.push_back('0);
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    logic        error;
    logic [31:0] busy_root;
    logic [31:0] busy_low;
    logic [31:0] cycles_low;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk_half = 500 + $urandom_range(150);
    pclk_half = 2250 + $urandom_range(500);
    $display("APB crossing testbench, seed %0d, clk %0d ps, pclk %0d ps", seed, 2 * clk_half, 2 * pclk_half);
    reset_shadow();
    last_in_reset = 1'b1;

    // Power-up reset of both domains
    #(20 * pclk_half);
    rst_pin_n = 1'b1;
    presetn_pin = 1'b1;
    wait_pclk(40);
    if (!cfg_ready) fail("cfg_ready low after power-up");
    check_shadow();
    check_status(1'b0);
    $display("power-up reset checked");

    // Counter registers: reset values, read-only ones, and a snapshot of a full rate
    check_register(ADDR_PERF_CONTROL, '0);
    check_register(ADDR_PERF_STATUS, '0);
    check_register(ADDR_PERF_BUSY_LOW, '0);
    check_register(ADDR_PERF_CYCLES_LOW, '0);
    for (int address = 'h14; address <= 'h24; address += 4) begin
      apb_transfer(1'b1, 12'(address), 32'hFFFF_FFFF, value, error);
      if (!error) fail($sformatf("write to read-only %03h gave no pslverr", address));
    end
    write_register(ADDR_PERF_CONTROL, 32'h3);
    check_register(ADDR_PERF_STATUS, 32'h2);
    wait_pclk(30);
    check_register(ADDR_PERF_STATUS, '0);
    write_register(ADDR_PERF_CONTROL, 32'h0);
    wait_pclk(30);
    write_register(ADDR_PERF_CONTROL, 32'h4);
    wait_pclk(30);
    check_register(ADDR_PERF_STATUS, '0);
    apb_transfer(1'b0, ADDR_PERF_BUSY_LOW, '0, busy_low, error);
    apb_transfer(1'b0, ADDR_PERF_CYCLES_LOW, '0, cycles_low, error);
    if (cycles_low == 0 || busy_low != 16 * cycles_low)
      fail($sformatf("full-rate snapshot gave busy %0d in %0d cycles", busy_low, cycles_low));

    // with the enable off a second snapshot reads the same
    write_register(ADDR_PERF_CONTROL, 32'h4);
    wait_pclk(30);
    apb_transfer(1'b0, ADDR_PERF_CYCLES_LOW, '0, cycles_low, error);
    write_register(ADDR_PERF_CONTROL, 32'h4);
    wait_pclk(30);
    check_register(ADDR_PERF_CYCLES_LOW, cycles_low);
    check_register(ADDR_PERF_BUSY_LOW, busy_low);
    $display("counter registers checked, %0d cycles counted", cycles_low);

    // PERF_CONTROL bit 3 reads back, with the upper bits ignored
    write_register(ADDR_PERF_CONTROL, 32'hFFFF_FFF8);
    check_register(ADDR_PERF_CONTROL, 32'h8);
    check_register(ADDR_PERF_STATUS, '0);
    write_register(ADDR_PERF_CONTROL, 32'hFFFF_FFF1);
    check_register(ADDR_PERF_CONTROL, 32'h1);

    // bit 3 crosses with the enable: armed with a clear, nothing counts until the lanes are full
    write_register(ADDR_PERF_CONTROL, 32'hB);
    wait_pclk(30);
    if (perf_full_start !== 1'b1) fail("full start bit not held for the clk side");
    write_register(ADDR_PERF_CONTROL, 32'hD);
    wait_pclk(30);
    check_register(ADDR_PERF_CYCLES_LOW, '0);
    check_register(ADDR_PERF_BUSY_LOW, '0);
    @(posedge clk);
    lanes_full <= 1'b1;
    @(posedge clk);
    lanes_full <= 1'b0;
    wait_pclk(10);
    write_register(ADDR_PERF_CONTROL, 32'hD);
    wait_pclk(30);
    apb_transfer(1'b0, ADDR_PERF_BUSY_LOW, '0, busy_low, error);
    apb_transfer(1'b0, ADDR_PERF_CYCLES_LOW, '0, cycles_low, error);
    if (cycles_low == 0 || busy_low != 16 * cycles_low)
      fail($sformatf("full start gave busy %0d in %0d cycles after the lanes were full", busy_low, cycles_low));
    write_register(ADDR_PERF_CONTROL, 32'h0);
    wait_pclk(30);
    if (perf_full_start !== 1'b0) fail("full start bit still held for the clk side after it was written 0");
    $display("full start checked, %0d cycles counted after the lanes were full", cycles_low);

    // Error responses
    apb_transfer(1'b0, 12'h028, '0, value, error);
    if (!error || value != '0) fail($sformatf("unmapped read gave %08h, pslverr %b", value, error));
    apb_transfer(1'b0, 12'h002, '0, value, error);
    if (!error) fail("misaligned read gave no pslverr");
    apb_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value, error);
    if (!error) fail("STATUS write gave no pslverr");
    apb_transfer(1'b1, 12'hFFC, 32'h1234_5678, value, error);
    if (!error) fail("unmapped write gave no pslverr");
    check_shadow();
    $display("error responses checked");

    // Writes with an empty pool apply; writes while busy wait for the pool to empty
    for (int round = 0; round < 12; round++) begin
      write_register(ADDR_ROOT, $urandom);
      write_register(ADDR_NODE_BASE, $urandom);
      write_register(ADDR_POOL_WATERMARK, {6'd0, 10'($urandom_range(512)), 6'd0, 10'($urandom_range(512))});
      settle_and_check();

      @(posedge clk);
      occupancy <= 10'($urandom_range(1, 512));
      leaf_empty <= $urandom_range(1);
      wait_pclk(10);
      busy_root = cfg_root;
      write_register(ADDR_ROOT, $urandom);
      write_register(ADDR_POOL_WATERMARK, {6'd0, 10'($urandom_range(512)), 6'd0, 10'($urandom_range(512))});
      wait_pclk(40);
      if (cfg_root != busy_root) fail("ROOT applied while the pool was busy");
      if (watermark_high != shadow_high) fail("watermark not applied at once");
      check_status(1'b1);
      held_back++;

      // Change the occupancy at random while writes go on
      for (int step = 0; step < 20; step++) begin
        @(posedge clk);
        occupancy <= ($urandom_range(3) == 0) ? '0 : 10'($urandom_range(1, 512));
        if ($urandom_range(3) == 0) write_register(ADDR_ROOT, $urandom);
        if ($urandom_range(3) == 0) write_register(ADDR_NODE_BASE, $urandom);
        wait_pclk($urandom_range(3));
      end
      leaf_empty <= 1'b1;
      settle_and_check();
    end
    $display("writes, holds and applies checked: %0d applies, %0d held back", applies, held_back);

    // APB reset alone in the middle of a transfer
    for (int round = 0; round < 6; round++) begin
      write_register(ADDR_PERF_CONTROL, 32'h9);
      write_register(ADDR_ROOT, $urandom);
      fork
        begin
          apb_transfer(1'b1, ADDR_NODE_BASE, $urandom, value, error);
          wait_pclk(2);
        end
        begin
          #($urandom_range(4 * pclk_half));
        end
      join_any
      disable fork;

      // The master shares the reset, so it drops the transfer
      presetn_pin = 1'b0;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_pclk(4 + $urandom_range(4));
      if (!cfg_ready) fail("cfg_ready dropped on an APB reset");
      #($urandom_range(2 * pclk_half));
      presetn_pin = 1'b1;
      reset_shadow();

      // Access in the first cycle after the reset ends
      @(posedge pclk);
      while (!preset_sync_n) @(posedge pclk);
      check_register(ADDR_ROOT, '0);
      check_register(ADDR_PERF_CONTROL, '0);
      check_shadow();
      settle_and_check();
      if (!cfg_ready) fail("cfg_ready low after an APB reset");
      if (perf_enable !== 1'b0 || perf_full_start !== 1'b0)
        fail($sformatf("enable %b and full start %b held for the clk side after an APB reset", perf_enable, perf_full_start));
    end
    $display("APB reset alone checked");

    // Clock reset alone in mid-traffic, with the full start armed, which PERF_CONTROL keeps
    write_register(ADDR_PERF_CONTROL, 32'h9);
    for (int round = 0; round < 6; round++) begin
      write_register(ADDR_ROOT, $urandom);
      write_register(ADDR_POOL_WATERMARK, {6'd0, 10'($urandom_range(512)), 6'd0, 10'($urandom_range(512))});
      wait_pclk(30);
      check_rise = 1'b1;
      @(posedge clk);
      lanes_full <= 1'b1;
      @(posedge clk);
      lanes_full <= 1'b0;
      occupancy <= 10'($urandom_range(1, 512));
      fork
        begin
          write_register(ADDR_NODE_BASE, $urandom);
          check_shadow();
        end
        begin
          #($urandom_range(4 * pclk_half));
          rst_pin_n = 1'b0;
          repeat (4 + $urandom_range(6)) @(posedge clk);
          #($urandom_range(clk_half));
          rst_pin_n = 1'b1;
        end
      join

      // Watch the first cycles after reset: ready only with the current values
      while (!cfg_ready) @(posedge clk);
      if (!in_history(cfg_root, root_history)) fail("cfg_root after a clk reset was never written");
      settle_and_check();
      check_rise = 1'b0;
      check_register(ADDR_PERF_CONTROL, 32'h9);

      // the reset dropped the started state, so nothing counts until the lanes are full
      write_register(ADDR_PERF_CONTROL, 32'hD);
      wait_pclk(30);
      check_register(ADDR_PERF_CYCLES_LOW, '0);
    end
    $display("clk reset alone checked, %0d rises of cfg_ready", ready_rises);

    if (errors == 0) begin
      $display("PASS APB crossing, seed %0d, %0d accesses", seed, accesses);
    end else begin
      $display("FAIL APB crossing, seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL APB crossing: watchdog");
    $finish;
  end

endmodule
