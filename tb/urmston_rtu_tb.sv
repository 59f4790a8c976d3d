// Urmston-RTU top-level testbench

`timescale 1ns/1ps

module urmston_rtu_tb;

  import rtu_pkg::*;

  localparam int MAX_NODE_BEATS = 32768;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_RECORDS = 65536;
  localparam int NODE_MEMORY_BEATS = MAX_NODE_BEATS + 8;
  localparam real PCLK_PERIOD_NS = 5.0;

  // cycles of no progress that end a run
  localparam int STALL_LIMIT = 5000;

  // reset cycles after which ports must show their reset values
  localparam int CLK_RESET_SETTLE = 8;
  localparam int PCLK_RESET_SETTLE = 5;

  // APB registers and STATUS fields
  localparam logic [11:0] REGISTER_ROOT = 12'h000;
  localparam logic [11:0] REGISTER_NODE_BASE = 12'h004;
  localparam logic [11:0] REGISTER_WATERMARK = 12'h008;
  localparam logic [11:0] REGISTER_STATUS = 12'h00C;
  localparam int STATUS_IDLE = 16;
  localparam int STATUS_PENDING = 17;
  localparam int STATUS_BELOW_LOW = 18;
  localparam int STATUS_AT_HIGH = 19;

  // performance counter registers, PERF_CONTROL bits and counter widths
  localparam logic [11:0] REGISTER_PERF_CONTROL = 12'h010;
  localparam logic [11:0] REGISTER_PERF_STATUS = 12'h014;
  localparam logic [11:0] REGISTER_PERF_BUSY_LOW = 12'h018;
  localparam logic [11:0] REGISTER_PERF_BUSY_HIGH = 12'h01C;
  localparam logic [11:0] REGISTER_PERF_CYCLES_LOW = 12'h020;
  localparam logic [11:0] REGISTER_PERF_CYCLES_HIGH = 12'h024;
  localparam logic [31:0] PERF_ENABLE = 32'h1;
  localparam logic [31:0] PERF_CLEAR = 32'h2;
  localparam logic [31:0] PERF_SNAPSHOT = 32'h4;
  localparam logic [31:0] PERF_FULL_START = 32'h8;
  localparam int PERF_BUSY_WIDTH = 44;
  localparam int PERF_CYCLE_WIDTH = 40;

  // pclk cycles from a counter command's write until PERF_STATUS may show it done
  localparam int PERF_COMMAND_LIMIT = 24;

  // one snapshot of both counters
  typedef struct {
    longint busy;
    longint cycles;
  } counts_t;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // ray and leaf ports
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [255:0] ray_in_data;
  logic         leaf_out_valid;
  logic         leaf_out_ready;
  logic [63:0]  leaf_out_data;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // texture bus
  logic         tex_in_valid;
  logic [7:0]   tex_in_tag;
  logic [255:0] tex_in_data;
  logic         tex_out_valid;
  logic [7:0]   tex_out_tag;
  logic [255:0] tex_out_data;

  // test ports
  logic [10:0]  scan_out;

  // node-fetch ports, one per lane
  logic         node_req_valid [LANES];
  logic [31:0]  node_req_addr [LANES];
  logic [2:0]   node_req_tag [LANES];
  logic         node_req_ready [LANES];
  logic         node_rsp_valid [LANES];
  logic [127:0] node_rsp_data [LANES];
  logic [2:0]   node_rsp_tag [LANES];
  logic         node_rsp_ready [LANES];

  // design under test
  `define NODE_PORTS(NN, I) \
    .node``NN``_req_valid (node_req_valid[I]), \
    .node``NN``_req_addr (node_req_addr[I]), \
    .node``NN``_req_tag (node_req_tag[I]), \
    .node``NN``_req_ready (node_req_ready[I]), \
    .node``NN``_rsp_valid (node_rsp_valid[I]), \
    .node``NN``_rsp_data (node_rsp_data[I]), \
    .node``NN``_rsp_tag (node_rsp_tag[I]), \
    .node``NN``_rsp_ready (node_rsp_ready[I]),

  urmston_rtu dut (
    `NODE_PORTS(00, 0)
    `NODE_PORTS(01, 1)
    `NODE_PORTS(02, 2)
    `NODE_PORTS(03, 3)
    `NODE_PORTS(04, 4)
    `NODE_PORTS(05, 5)
    `NODE_PORTS(06, 6)
    `NODE_PORTS(07, 7)
    `NODE_PORTS(08, 8)
    `NODE_PORTS(09, 9)
    `NODE_PORTS(10, 10)
    `NODE_PORTS(11, 11)
    `NODE_PORTS(12, 12)
    `NODE_PORTS(13, 13)
    `NODE_PORTS(14, 14)
    `NODE_PORTS(15, 15)
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (11'b0),
    .scan_out (scan_out),
    .ray_in_valid (ray_in_valid),
    .ray_in_ready (ray_in_ready),
    .ray_in_data (ray_in_data),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_data (leaf_out_data),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tex_in_valid (tex_in_valid),
    .tex_in_tag (tex_in_tag),
    .tex_in_data (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_tag (tex_out_tag),
    .tex_out_data (tex_out_data)
  );

  `undef NODE_PORTS

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  string case_directory = "";
  int ray_stop = 0;
  int ray_limit = 0;
  int ray_gap_percent = 0;
  int leaf_ready_percent = 100;
  int texture_percent = 25;
  logic ray_enable = 1'b0;
  logic texture_quiet = 1'b1;
  logic measuring = 1'b0;
  logic stall_allowed = 1'b0;

  // scene and bank settings
  logic [127:0] node_memory [0:NODE_MEMORY_BEATS-1];
  logic [31:0] parameters [0:7];
  logic [31:0] case_root = '0;
  logic [31:0] base_offset = '0;
  int case_rays = 0;
  int case_records = 0;
  int case_beats = 0;
  logic [31:0] bank_base = '0;
  int bank_beats = 0;
  int bank_forbidden = -1;
  int bank_latency_min = 10;
  int bank_latency_max = 10;
  int bank_stall_percent = 0;
  int bank_gap_percent = 0;
  logic bank_freeze = 1'b0;

  // bank outputs
  int bank_index [LANES];
  logic bank_child [LANES];
  int bank_child_beats [LANES];
  int bank_outstanding [LANES];
  int bank_errors [LANES];

  // checker outputs
  int ray_index;
  int ray_accepted;
  int accepted_count;
  int finished_count;
  int record_count;
  int lost_count;
  longint box_tests;
  int scoreboard_errors;
  int apb_errors;
  int texture_transfers;
  int texture_errors;
  int check_errors = 0;

  // node-cache banks, reading one shared scene
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_bank
    node_bank_model #(
      .LANE (lane)
    ) bank (
      .clk (clk),
      .rst_n (rst_n),
      .req_valid (node_req_valid[lane]),
      .req_addr (node_req_addr[lane]),
      .req_tag (node_req_tag[lane]),
      .req_ready (node_req_ready[lane]),
      .rsp_valid (node_rsp_valid[lane]),
      .rsp_tag (node_rsp_tag[lane]),
      .rsp_data (node_rsp_data[lane]),
      .rsp_ready (node_rsp_ready[lane]),
      .rsp_index (bank_index[lane]),
      .rsp_child (bank_child[lane]),
      .node_base (bank_base),
      .node_beats (bank_beats),
      .forbidden_index (bank_forbidden),
      .latency_min (bank_latency_min),
      .latency_max (bank_latency_max),
      .stall_percent (bank_stall_percent),
      .gap_percent (bank_gap_percent),
      .freeze (bank_freeze),
      .child_beats (bank_child_beats[lane]),
      .outstanding (bank_outstanding[lane]),
      .error_count (bank_errors[lane])
    );

    assign node_rsp_data[lane] = node_memory[bank_index[lane]];
  end

  ray_driver #(
    .MAX_RAYS (MAX_RAYS)
  ) rays (
    .clk (clk),
    .ray_valid (ray_in_valid),
    .ray_data (ray_in_data),
    .ray_ready (ray_in_ready),
    .enable (ray_enable),
    .gap_percent (ray_gap_percent),
    .stop_index (ray_stop),
    .ray_index (ray_index),
    .accepted_count (ray_accepted)
  );

  leaf_scoreboard #(
    .MAX_RAYS (MAX_RAYS),
    .MAX_RECORDS (MAX_RECORDS)
  ) scoreboard (
    .clk (clk),
    .rst_n (rst_n),
    .ray_valid (ray_in_valid),
    .ray_ready (ray_in_ready),
    .ray_index (ray_index),
    .leaf_valid (leaf_out_valid),
    .leaf_data (leaf_out_data),
    .leaf_ready (leaf_out_ready),
    .ready_percent (leaf_ready_percent),
    .accepted_count (accepted_count),
    .finished_count (finished_count),
    .record_count (record_count),
    .lost_count (lost_count),
    .box_tests (box_tests),
    .error_count (scoreboard_errors)
  );

  apb_driver apb (
    .pclk (pclk),
    .presetn (presetn),
    .psel (apb_psel),
    .penable (apb_penable),
    .pwrite (apb_pwrite),
    .paddr (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr (apb_pslverr),
    .error_count (apb_errors)
  );

  texture_checker texture (
    .clk (clk),
    .quiet (texture_quiet),
    .percent (texture_percent),
    .tex_in_valid (tex_in_valid),
    .tex_in_tag (tex_in_tag),
    .tex_in_data (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_tag (tex_out_tag),
    .tex_out_data (tex_out_data),
    .transfer_count (texture_transfers),
    .error_count (texture_errors)
  );

  // reporting

  task automatic note(input string message);
    $display("%10.1f ns  %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic report(input string message);
    $display("ERROR %0.3f ns bench: %s", $realtime, message);
    check_errors++;
  endtask

  function automatic int bank_error_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += bank_errors[lane];
    return total;
  endfunction

  function automatic longint child_beat_total();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += longint'(bank_child_beats[lane]);
    return total;
  endfunction

  function automatic int node_outstanding_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += bank_outstanding[lane];
    return total;
  endfunction

  // end the run shortly after the first error, so that a few more are printed
  int failing_cycles = 0;

  always @(posedge clk) begin
    string origin;
    if (check_errors + bank_error_total() + scoreboard_errors + apb_errors + texture_errors > 0) begin
      failing_cycles++;
      if (failing_cycles == 32) begin
        origin = "";
        if (check_errors > 0)
          origin = {origin, $sformatf(" bench %0d", check_errors)};
        if (bank_error_total() > 0)
          origin = {origin, $sformatf(" node banks %0d", bank_error_total())};
        if (scoreboard_errors > 0)
          origin = {origin, $sformatf(" leaf port %0d", scoreboard_errors)};
        if (apb_errors > 0)
          origin = {origin, $sformatf(" APB %0d", apb_errors)};
        if (texture_errors > 0)
          origin = {origin, $sformatf(" texture %0d", texture_errors)};
        fail($sformatf("errors from%s", origin));
      end
    end
  end

  // reset and unknown-value checks

  int clk_reset_cycles = 0;
  int pclk_reset_cycles = 0;
  logic clk_checks_armed = 1'b0;
  logic pclk_checks_armed = 1'b0;

  always @(posedge clk) begin
    clk_reset_cycles <= rst_n ? 0 : clk_reset_cycles + 1;
    if (clk_reset_cycles >= CLK_RESET_SETTLE)
      clk_checks_armed <= 1'b1;

    // check that no port takes a transfer in a clk reset
    if (!rst_n && clk_reset_cycles >= CLK_RESET_SETTLE) begin
      if (ray_in_ready !== 1'b0)
        report($sformatf("ray_in_ready %b in reset", ray_in_ready));
      if (leaf_out_valid !== 1'b0)
        report($sformatf("leaf_out_valid %b in reset", leaf_out_valid));
      if (tex_out_valid !== 1'b0)
        report($sformatf("tex_out_valid %b in reset", tex_out_valid));
      for (int lane = 0; lane < LANES; lane++) begin
        if (node_req_valid[lane] !== 1'b0)
          report($sformatf("node%02d_req_valid %b in reset", lane, node_req_valid[lane]));
        if (node_rsp_ready[lane] !== 1'b0)
          report($sformatf("node%02d_rsp_ready %b in reset", lane, node_rsp_ready[lane]));
      end
    end

    // flag unknown control outputs once reset has acted
    if (clk_checks_armed) begin
      if ($isunknown(ray_in_ready))
        report("ray_in_ready unknown");
      if ($isunknown(leaf_out_valid))
        report("leaf_out_valid unknown");
      else if (leaf_out_valid && $isunknown(leaf_out_data))
        report($sformatf("leaf_out_data %016h unknown while valid", leaf_out_data));
      if ($isunknown(tex_out_valid))
        report("tex_out_valid unknown");
      else if (tex_out_valid && $isunknown({tex_out_tag, tex_out_data}))
        report("tex_out_tag or tex_out_data unknown while valid");
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(node_req_valid[lane]))
          report($sformatf("node%02d_req_valid unknown", lane));
        else if (node_req_valid[lane] && $isunknown({node_req_addr[lane], node_req_tag[lane]}))
          report($sformatf("node%02d_req_addr or tag unknown while valid", lane));
        if ($isunknown(node_rsp_ready[lane]))
          report($sformatf("node%02d_rsp_ready unknown", lane));
      end
    end
  end

  always @(posedge pclk) begin
    pclk_reset_cycles <= presetn ? 0 : pclk_reset_cycles + 1;
    if (pclk_reset_cycles >= PCLK_RESET_SETTLE)
      pclk_checks_armed <= 1'b1;

    // check that no APB transfer completes in a pclk reset
    if (!presetn && pclk_reset_cycles >= PCLK_RESET_SETTLE && apb_pready !== 1'b0)
      report($sformatf("apb_pready %b in reset", apb_pready));

    if (pclk_checks_armed && $isunknown({apb_pready, apb_pslverr}))
      report($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
  end

  // hold checks on node requests

  logic request_held [LANES];
  logic [34:0] request_seen [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && request_held[lane] && !(node_req_valid[lane] === 1'b1 && {node_req_addr[lane], node_req_tag[lane]} === request_seen[lane]))
        report($sformatf("node%02d request %08h tag %0d withdrawn before it was taken", lane, request_seen[lane][34:3], request_seen[lane][2:0]));
      request_held[lane] <= rst_n && node_req_valid[lane] === 1'b1 && !node_req_ready[lane];
      request_seen[lane] <= {node_req_addr[lane], node_req_tag[lane]};
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_held[lane] = 1'b0;
      request_seen[lane] = '0;
    end
  end

  // slot tags seen at each node port
  logic [7:0] tags_seen [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (node_req_valid[lane] === 1'b1 && node_req_ready[lane] && !$isunknown(node_req_tag[lane]))
        tags_seen[lane][node_req_tag[lane]] <= 1'b1;
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      tags_seen[lane] = '0;
  end

`ifdef TESTER_PROBE
  // own measurement runs only: box tests counted where the lanes' testers take them
  `include "tester_probe.svh"
`endif

  // progress, stall detection and throughput window

  longint cycle = 0;
  longint first_ray_cycle = -1;
  int idle_cycles = 0;
  longint window_cycles = 0;
  longint window_beats = 0;
  longint roots_fetched = 0;
  longint surplus_cycles = 0;
  logic throughput_window = 1'b0;

  always @(posedge clk) begin
    int beats;
    logic progress;
    logic work;

    cycle++;

    beats = 0;
    progress = (ray_in_valid && ray_in_ready === 1'b1) || (leaf_out_valid === 1'b1 && leaf_out_ready);
    for (int lane = 0; lane < LANES; lane++) begin
      if (node_rsp_valid[lane] && node_rsp_ready[lane] === 1'b1) begin
        progress = 1'b1;
        beats += int'(bank_child[lane]);
      end
      if (node_req_valid[lane] === 1'b1 && node_req_ready[lane]) begin
        progress = 1'b1;
        if (node_req_addr[lane] - bank_base == case_root)
          roots_fetched++;
      end
    end

    if (first_ray_cycle < 0 && ray_in_valid && ray_in_ready === 1'b1)
      first_ray_cycle = cycle;

    // Throughput window: the cycles in which rays wait in the pool. A ray waits from its
    // acceptance at the ray port until its lane asks for its root, so rays wait while the
    // pool has accepted more rays than the lanes have asked roots for. Each child beat that
    // a lane takes at its node port is one box test. The window also asks that the lanes
    // may hold a full set of rays (roots asked for, less rays finished, at least
    // LANES * RAY_SLOTS), which leaves out the first cycles of a run, in which rays pass
    // through the pool on their way into empty slots.
    throughput_window = measuring && longint'(accepted_count) > roots_fetched &&
                        roots_fetched - longint'(finished_count) >= longint'(LANES * RAY_SLOTS);
    // more rays in the block than the lanes hold, so that some wait outside them
    if (accepted_count - finished_count > LANES * RAY_SLOTS)
      surplus_cycles++;
    if (throughput_window) begin
      window_cycles++;
      window_beats += longint'(beats);
    end

    // stop a run that makes no progress with work outstanding
    work = (ray_enable && ray_index < ray_stop) || accepted_count != finished_count;
    if (progress || !work || stall_allowed || !rst_n)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles == STALL_LIMIT) begin
      report($sformatf("no progress for %0d cycles: %0d rays taken, %0d finished, %0d node requests outstanding",
                       STALL_LIMIT, accepted_count, finished_count, node_outstanding_total()));
    end

    if (cycle % 20000 == 0)
      note($sformatf("cycle %0d: %0d rays taken, %0d finished, %0d records", cycle, accepted_count, finished_count, record_count));
  end

  // APB helpers

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb.access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      report($sformatf("APB write %08h to %03h: pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb.access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      report($sformatf("APB read of %03h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      report($sformatf("APB read of %03h: %08h, expected %08h", address, data, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb.access(write, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1)
      report($sformatf("APB %s of %03h: pslverr %b, expected 1", write ? "write" : "read", address, error));
    if (!write && data !== '0)
      report($sformatf("APB read of %03h: %08h, expected 0", address, data));
  endtask

  function automatic logic [31:0] watermark_word(input int low, input int high);
    return {6'b0, 10'(high), 6'b0, 10'(low)};
  endfunction

  // poll STATUS until its masked fields match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REGISTER_STATUS, status);
      polls++;
    end while ((status & mask) != expected && polls < 200);
    if ((status & mask) != expected)
      report($sformatf("STATUS %08h never showed %s (mask %08h, expected %08h)", status, what, mask, expected));
    else
      note($sformatf("STATUS %08h: %s", status, what));
  endtask

  // performance counters

  // Poll PERF_STATUS until every written command has completed. The pclk side must finish
  // a command within 24 pclk cycles of its write; the poll adds up to three cycles.
  task automatic perf_wait(input string what);
    logic [31:0] status;
    realtime started;
    started = $realtime;
    do begin
      apb_read(REGISTER_PERF_STATUS, status);
    end while (status[1:0] != 2'b00 && $realtime - started < 4.0 * PCLK_PERIOD_NS * PERF_COMMAND_LIMIT);
    if (status != 32'h0)
      report($sformatf("PERF_STATUS %08h still busy %0.1f ns after %s", status, $realtime - started, what));
    else if ($realtime - started > PCLK_PERIOD_NS * (PERF_COMMAND_LIMIT + 3))
      report($sformatf("PERF_STATUS showed %s done only after %0.1f ns", what, $realtime - started));
  endtask

  // read both counters of the last snapshot, the high words first for one of them
  task automatic perf_read(output counts_t counts);
    logic [31:0] busy_low;
    logic [31:0] busy_high;
    logic [31:0] cycles_low;
    logic [31:0] cycles_high;
    apb_read(REGISTER_PERF_BUSY_HIGH, busy_high);
    apb_read(REGISTER_PERF_BUSY_LOW, busy_low);
    apb_read(REGISTER_PERF_CYCLES_LOW, cycles_low);
    apb_read(REGISTER_PERF_CYCLES_HIGH, cycles_high);
    if (busy_high[31:PERF_BUSY_WIDTH-32] != '0 || cycles_high[31:PERF_CYCLE_WIDTH-32] != '0)
      report($sformatf("PERF_BUSY_HIGH %08h or PERF_CYCLES_HIGH %08h has bits above the counters", busy_high, cycles_high));
    counts.busy = longint'({busy_high, busy_low});
    counts.cycles = longint'({cycles_high, cycles_low});
    if (counts.busy > longint'(LANES) * counts.cycles)
      report($sformatf("PERF_BUSY %0d is more than %0d lanes in %0d cycles", counts.busy, LANES, counts.cycles));
  endtask

  // Take a snapshot and read it. The levels (enable and full start) are written with the
  // command, as PERF_CONTROL keeps them.
  task automatic perf_snapshot(input logic [31:0] levels, output counts_t counts, input string what);
    apb_write(REGISTER_PERF_CONTROL, PERF_SNAPSHOT | levels);
    perf_wait($sformatf("the snapshot %s", what));
    perf_read(counts);
    note($sformatf("snapshot %s: PERF_BUSY %0d, PERF_CYCLES %0d", what, counts.busy, counts.cycles));
  endtask

  task automatic perf_clear(input logic [31:0] levels, input string what);
    apb_write(REGISTER_PERF_CONTROL, PERF_CLEAR | levels);
    perf_wait($sformatf("the clear %s", what));
    note($sformatf("counters cleared %s, enable %0d, full start %0d", what, levels[0], levels[3]));
  endtask

  // check that a later snapshot has counted on from an earlier one
  task automatic perf_expect_later(input counts_t earlier, input counts_t later, input string what);
    if (later.cycles <= earlier.cycles || later.busy < earlier.busy)
      report($sformatf("%s: PERF_BUSY %0d and PERF_CYCLES %0d after %0d and %0d, expected the count to go on",
                       what, later.busy, later.cycles, earlier.busy, earlier.cycles));
  endtask

  task automatic perf_expect(input counts_t counts, input longint busy, input longint cycles, input string what);
    if (counts.busy != busy || counts.cycles != cycles)
      report($sformatf("%s: PERF_BUSY %0d and PERF_CYCLES %0d, expected %0d and %0d",
                       what, counts.busy, counts.cycles, busy, cycles));
  endtask

  // Write a snapshot while another is pending or in flight, over a range of delays. One
  // written while the first is in flight must wait for a transfer of its own, so PERF_STATUS
  // stays busy past the first capture and PERF_CYCLES_LOW changes twice. Counting must be
  // enabled with rays waiting throughout.
  task automatic check_snapshot_in_flight(input logic [31:0] levels);
    counts_t previous;
    counts_t counts;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] last_low;
    int updates;
    int second_transfers;
    int polls;

    perf_snapshot(levels, previous, "before the repeated snapshots");
    second_transfers = 0;
    for (int delay = 0; delay < 8; delay++) begin
      apb_write(REGISTER_PERF_CONTROL, levels | PERF_SNAPSHOT);
      repeat (delay) @(posedge pclk);
      apb_write(REGISTER_PERF_CONTROL, levels | PERF_SNAPSHOT);
      apb_read(REGISTER_PERF_CYCLES_LOW, last_low);

      // watch the captures until both writes are done
      updates = 0;
      polls = 0;
      do begin
        apb_read(REGISTER_PERF_STATUS, status);
        apb_read(REGISTER_PERF_CYCLES_LOW, low);
        if (low != last_low)
          updates++;
        last_low = low;
        polls++;
      end while (status[0] && polls < 2 * PERF_COMMAND_LIMIT);
      if (status[0])
        report($sformatf("second snapshot after %0d pclk cycles never completed", delay));
      if (updates > 2)
        report($sformatf("PERF_CYCLES_LOW changed %0d times for two snapshot writes", updates));
      if (updates == 2)
        second_transfers++;

      perf_read(counts);
      perf_expect_later(previous, counts, $sformatf("snapshot written %0d pclk cycles after another", delay));
      previous = counts;
    end
    if (second_transfers == 0)
      report("no snapshot written while another was in flight got a transfer of its own");
    else
      note($sformatf("%0d of 8 snapshots written behind another took a transfer of their own", second_transfers));
  endtask

  // run steps

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic load_case();
    int count;

    $readmemh({case_directory, "/params.hex"}, parameters);
    case_root = parameters[0];
    case_rays = int'(parameters[2]);
    case_records = int'(parameters[3]);
    case_beats = int'(parameters[4]);
    if (case_rays <= 0 || case_rays > MAX_RAYS || case_beats <= 0 || case_beats > MAX_NODE_BEATS)
      fail($sformatf("case %s: unreadable or oversized parameters", case_directory));

    $readmemh({case_directory, "/nodes.hex"}, node_memory);
    rays.load({case_directory, "/rays.hex"});
    scoreboard.load(case_directory);

    // copy the root node behind the scene, for a second root offset
    count = int'(node_memory[case_root][121:120]) + 1;
    for (int beat = 0; beat <= count; beat++)
      node_memory[case_beats + beat] = node_memory[int'(case_root) + beat];

    note($sformatf("case %s: %0d rays, %0d records, %0d node beats, %0d box tests, root %08h",
                   case_directory, case_rays, case_records, case_beats, parameters[5], case_root));
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(8 * PCLK_PERIOD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    note("resets released");
  endtask

  // check register reset values and error responses
  task automatic check_registers();
    counts_t counts;

    apb_expect(REGISTER_PERF_CONTROL, 32'h0);
    apb_expect(REGISTER_PERF_STATUS, 32'h0);
    perf_read(counts);
    perf_expect(counts, 0, 0, "reset values");
    apb_expect(REGISTER_ROOT, 32'h0);
    apb_expect(REGISTER_NODE_BASE, 32'h0);
    apb_expect(REGISTER_WATERMARK, watermark_word(0, 512));
    apb_expect_error(1'b0, 12'h028);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b0, 12'h001);
    apb_expect_error(1'b0, 12'h011);
    apb_expect_error(1'b1, 12'h028);
    apb_expect_error(1'b1, REGISTER_STATUS);

    // counter registers are read-only
    apb_expect_error(1'b1, REGISTER_PERF_STATUS);
    apb_expect_error(1'b1, REGISTER_PERF_BUSY_LOW);
    apb_expect_error(1'b1, REGISTER_PERF_BUSY_HIGH);
    apb_expect_error(1'b1, REGISTER_PERF_CYCLES_LOW);
    apb_expect_error(1'b1, REGISTER_PERF_CYCLES_HIGH);

    // PERF_CONTROL ignores its upper bits, keeps the enable and full start bits, and its
    // commands read 0 and show busy until done
    apb_write(REGISTER_PERF_CONTROL, 32'hFFFF_FFF0);
    apb_expect(REGISTER_PERF_STATUS, 32'h0);
    apb_expect(REGISTER_PERF_CONTROL, 32'h0);
    apb_write(REGISTER_PERF_CONTROL, 32'hFFFF_FFF8);
    apb_expect(REGISTER_PERF_STATUS, 32'h0);
    apb_expect(REGISTER_PERF_CONTROL, PERF_FULL_START);
    apb_write(REGISTER_PERF_CONTROL, 32'hFFFF_FFF7);
    apb_expect(REGISTER_PERF_STATUS, 32'h3);
    apb_expect(REGISTER_PERF_CONTROL, PERF_ENABLE);
    perf_wait("a clear and a snapshot");
    apb_write(REGISTER_PERF_CONTROL, 32'hFFFF_FFFF);
    apb_expect(REGISTER_PERF_STATUS, 32'h3);
    apb_expect(REGISTER_PERF_CONTROL, PERF_ENABLE | PERF_FULL_START);
    perf_wait("a clear and a snapshot with the full start");
    perf_read(counts);
    perf_expect(counts, 0, 0, "snapshot before any ray");
    apb_write(REGISTER_PERF_CONTROL, 32'h0);
    apb_expect(REGISTER_PERF_CONTROL, 32'h0);
    apb_write(REGISTER_WATERMARK, 32'hFFFF_FFFF);
    apb_expect(REGISTER_WATERMARK, 32'h03FF_03FF);
    wait_status(32'h000F_03FF, (32'b1 << STATUS_BELOW_LOW) | (32'b1 << STATUS_IDLE), "low watermark 1023 taken");
    apb_write(REGISTER_ROOT, 32'hFFFF_FFFF);
    apb_expect(REGISTER_ROOT, 32'hFFFF_FFFF);
    note("APB reset values and error responses checked");
  endtask

  // write the watermarks with the pool empty and wait until the clk side has them
  task automatic set_watermarks(input int low, input int high);
    apb_write(REGISTER_WATERMARK, watermark_word(low, high));
    apb_expect(REGISTER_WATERMARK, watermark_word(low, high));
    wait_status(32'h000F_03FF, (32'(low > 0) << STATUS_BELOW_LOW) | (32'(high == 0) << STATUS_AT_HIGH) | (32'b1 << STATUS_IDLE),
                $sformatf("watermarks %0d and %0d taken, pool empty", low, high));
  endtask

  // Write the configuration and wait until the clk side has applied it. The watermarks go
  // last and change the low-watermark flag, so the snapshot that shows them also carries
  // the root and node base.
  task automatic configure(input logic [31:0] root, input logic [31:0] base);
    apb_write(REGISTER_ROOT, root);
    apb_write(REGISTER_NODE_BASE, base);
    apb_expect(REGISTER_ROOT, root);
    apb_expect(REGISTER_NODE_BASE, base);
    set_watermarks(0, 512);
    note($sformatf("configured root %08h and node base %08h", root, base));
  endtask

  // offer the case rays before stop and wait until all of them have finished
  task automatic run_rays(input int stop);
    ray_stop = stop;
    ray_enable = 1'b1;
    do begin
      @(posedge clk);
    end while (ray_index < ray_stop || ray_in_valid || accepted_count != finished_count);
    note($sformatf("rays up to %0d finished: %0d records", stop, record_count));
  endtask

  // wait until some rays have finished and nodes are being fetched
  task automatic wait_mid_traffic(input int finished);
    do begin
      @(posedge clk);
    end while (finished_count < finished || node_outstanding_total() == 0);
  endtask

  // hold rays back with the banks frozen and count how many the pool takes
  task automatic check_high_watermark(input int high);
    int quiet_cycles;
    int last;
    quiet_cycles = 0;
    last = accepted_count;
    while (quiet_cycles < 400) begin
      @(posedge clk);
      if (accepted_count == last)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      last = accepted_count;
    end
    if (accepted_count != high)
      report($sformatf("pool took %0d rays with the high watermark at %0d", accepted_count, high));
    else
      note($sformatf("pool stopped at the high watermark, %0d rays", high));
  endtask

  task automatic finish_run();
    longint beats;

    // wait for stray records after the last ray
    wait_clk(100);
    wait_status(32'h000F_03FF, (32'b1 << STATUS_IDLE), "idle, nothing pending");

    beats = child_beat_total();
    note($sformatf("%0d cycles, %0d rays finished since the last clk reset, %0d lost to resets, %0d records, %0d texture transfers",
                   cycle, finished_count, lost_count, record_count, texture_transfers));
    if (lost_count == 0) begin
      if (beats != box_tests)
        report($sformatf("lanes took %0d child beats, the model counts %0d box tests", beats, box_tests));
      else
        note($sformatf("child beats match the model's %0d box tests", box_tests));
    end
    if (texture_transfers == 0)
      report("no texture transfer was checked");
    $display("FIGURE cycles %0d", cycle);

    // leave a failing run to the error handler
    wait_clk(40);
    if (check_errors + bank_error_total() + scoreboard_errors + apb_errors + texture_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    wait_clk(64);
  endtask

  // runs

  task automatic run_workload();
    counts_t counts;
    real figure;
    real port_figure;
    real difference;
    int short_lanes;

    // Arm the counters with the full start before the first ray, so that they start in the
    // cycle after the last grant into a full set. No APB write can hit that cycle itself.
    perf_clear(PERF_ENABLE | PERF_FULL_START, "before the first ray");

    // write snapshots behind each other once the lanes hold a full set, keeping both levels
    measuring = 1'b1;
    fork
      run_rays(ray_stop);
      begin
        wait (roots_fetched - longint'(finished_count) >= longint'(LANES * RAY_SLOTS));
        note($sformatf("lanes hold %0d rays at the node ports", LANES * RAY_SLOTS));
        check_snapshot_in_flight(PERF_ENABLE | PERF_FULL_START);
      end
    join
    measuring = 1'b0;

    // rate from the counters
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, counts, "after the last record");
    if (counts.cycles == 0) begin
      report("the counters counted no cycle");
    end else begin
      figure = real'(counts.busy) / (2.0 * real'(counts.cycles));
      $display("FIGURE box_tests_per_cycle %0.6f", figure);
      if (counts.busy < longint'(LANES) * counts.cycles)
        report($sformatf("counters give %0.6f box tests per cycle, below the target of %0d", figure, LANES / 2));
    end

    // cross-check at the node ports over the bench's own window
    if (window_cycles == 0) begin
      report("the pool never held waiting rays, no throughput window");
    end else begin
      port_figure = real'(window_beats) / real'(window_cycles);
      note($sformatf("%0d child beats at the node ports in a window of %0d cycles (%0.4f a cycle)",
                     window_beats, window_cycles, port_figure));
      if (window_beats + longint'(LANES * RAY_SLOTS * 4) < longint'(LANES / 2) * window_cycles)
        report($sformatf("sustained rate %0.4f box tests per cycle at the node ports, below the target of %0d by more than the lanes can hold",
                         port_figure, LANES / 2));

      // The lanes take each child beat at once and hold up to four children a slot, so the
      // counters' box tests and the port's beats differ by at most that many.
      difference = real'(counts.busy) / 2.0 - real'(window_beats);
      note($sformatf("counters %0.1f box tests in %0d cycles, node ports %0d beats in %0d cycles, %0.1f apart",
                     real'(counts.busy) / 2.0, counts.cycles, window_beats, window_cycles, difference));
      if (difference > real'(LANES * RAY_SLOTS * 4) || difference < -real'(LANES * RAY_SLOTS * 4))
        report($sformatf("counters' %0.1f box tests and the ports' %0d child beats differ by more than %0d",
                         real'(counts.busy) / 2.0, window_beats, LANES * RAY_SLOTS * 4));

      // the counted window may be wider than the bench's, never narrower
      note($sformatf("counted window %0d cycles, bench's port window %0d cycles, %0d wider",
                     counts.cycles, window_cycles, counts.cycles - window_cycles));
      if (counts.cycles < window_cycles)
        report($sformatf("PERF_CYCLES %0d is shorter than the bench's port window of %0d cycles",
                         counts.cycles, window_cycles));
    end
`ifdef TESTER_PROBE
    check_tester_busy(counts);
`endif

    // With the pool full every lane must have filled all its slots at some point, and each
    // slot shows as its own tag at the node port.
    short_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tags_seen[lane] != 8'((1 << RAY_SLOTS) - 1)) begin
        report($sformatf("node%02d used slot tags %08b, expected all %0d slots with the pool full",
                         lane, tags_seen[lane], RAY_SLOTS));
        short_lanes++;
      end
    end
    if (short_lanes == 0)
      note($sformatf("every lane used all %0d slot tags", RAY_SLOTS));
  endtask

  task automatic run_clk_reset();
    int high;
    int low;
    counts_t first;
    counts_t second;
    counts_t restarted;
    counts_t waited;
    counts_t last;
    counts_t kept;
    longint released_cycle;
    int accepted_before;
    high = 6;
    low = 2;

    // Keep rays waiting for after the reset, with enough in the pool that every lane holds
    // rays with non-empty stacks when the reset comes. The lanes fill, so the full start
    // has started the counters by then.
    set_watermarks(8, 96);
    ray_stop = case_rays;
    ray_enable = 1'b1;
    perf_clear(PERF_ENABLE | PERF_FULL_START, "before the traffic");

    // counters going on before the reset
    wait_mid_traffic(case_rays / 10);
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, first, "in mid-traffic");
    wait_mid_traffic(case_rays / 5);
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, second, "just before the clk reset");
    perf_expect_later(first, second, "second snapshot in mid-traffic");

    // Lower the high watermark just before the reset. The clk side loses its copy in the
    // reset, so only a reload before ray_in_ready rises keeps the pool at this value.
    apb_write(REGISTER_WATERMARK, watermark_word(low, high));

    // reset the clk domain alone with node requests outstanding
    note($sformatf("rst_n asserted: %0d rays in flight, %0d node requests outstanding",
                   accepted_count - finished_count, node_outstanding_total()));
    texture_quiet <= 1'b1;
    @(negedge clk);
    rst_n = 1'b0;

    // read over APB while the clk domain is in reset
    apb_expect(REGISTER_WATERMARK, watermark_word(low, high));
    wait_clk(4);

    // the pclk side keeps the last snapshot, and one taken in the reset reads 0
    perf_read(kept);
    perf_expect(kept, second.busy, second.cycles, "snapshot kept in the clk reset");
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, kept, "in the clk reset");
    perf_expect(kept, 0, 0, "snapshot taken in the clk reset");

    // keep rays from finishing so that the watermark shows
    bank_freeze <= 1'b1;
    stall_allowed <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    released_cycle = cycle;
    note("rst_n released, ray offered and APB read in the first cycle after");

    // PERF_CONTROL is kept, and the counters restart from 0 and wait for a full set again
    apb_expect(REGISTER_PERF_CONTROL, PERF_ENABLE | PERF_FULL_START);
    apb_expect(REGISTER_WATERMARK, watermark_word(low, high));
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, restarted, "just after the clk reset");
    perf_expect(restarted, 0, 0, "counters just after the clk reset");
    check_high_watermark(high);
    wait_status(32'h000F_03FF, (32'b1 << STATUS_AT_HIGH) | 32'(high), "pool at the high watermark");

    texture_quiet <= 1'b0;
    bank_freeze <= 1'b0;
    stall_allowed <= 1'b0;
    apb_write(REGISTER_WATERMARK, watermark_word(0, 512));

    // The reset dropped the started state. Rays that pass the refill path now, with the
    // lanes short of a full set, must not be counted.
    accepted_before = accepted_count;
    run_rays(ray_index + 20);
    if (accepted_count == accepted_before)
      report("no ray passed the refill path after the clk reset");
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, waited, "after 20 rays with the lanes short of a full set");
    perf_expect(waited, 0, 0, "counters with the full start after the clk reset");

    // without the full start, the counters count from the transfer that brings the enable
    apb_write(REGISTER_PERF_CONTROL, PERF_ENABLE);
    run_rays(case_rays);
    if (lost_count == 0)
      report("the clk reset lost no ray");

    // the count went on from 0 after the reset
    perf_snapshot(PERF_ENABLE, last, "after the rays of the clk reset run");
    perf_expect_later(restarted, last, "counting after the clk reset");
    if (last.cycles > cycle - released_cycle)
      report($sformatf("PERF_CYCLES %0d in the %0d cycles since the clk reset", last.cycles, cycle - released_cycle));
    run_clk_reset_in_apb_reset();
  endtask

  // Reset clk while the pclk logic is held in reset. No configuration transfer can start
  // then, so the clk side captures nothing and ray_in_ready must stay low until presetn
  // rises and the register reset values arrive.
  task automatic run_clk_reset_in_apb_reset();
    int ready_cycles;
    texture_quiet <= 1'b1;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(12);
    @(negedge clk);
    rst_n = 1'b1;
    note("rst_n pulsed with presetn held low");

    // watch ray_in_ready with presetn still low
    ready_cycles = 0;
    repeat (80) begin
      @(posedge clk);
      if (ray_in_ready !== 1'b0)
        ready_cycles++;
    end
    if (ready_cycles > 0)
      report($sformatf("ray_in_ready high in %0d of 80 cycles after a clk reset with presetn low", ready_cycles));
    else
      note("ray_in_ready stayed low while presetn held the configuration back");

    // release presetn and load the configuration again
    @(negedge pclk);
    presetn = 1'b1;
    note("presetn released");
    check_registers();
    configure(case_root, bank_base);
    texture_quiet <= 1'b0;
    wait_clk(200);
  endtask

  task automatic run_apb_reset();
    int records_before;
    int accepted_before;
    counts_t counted;
    counts_t counts;
    counts_t kept;
    counts_t stopped;
    longint surplus;
    ray_stop = case_rays - 16;
    ray_enable = 1'b1;
    perf_clear(PERF_ENABLE | PERF_FULL_START, "before the traffic");
    wait_mid_traffic(case_rays / 8);
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, counted, "before the APB reset");
    if (counted.cycles == 0)
      report("the counters counted no cycle before the APB reset");

    // reset the pclk domain alone while rays flow, with a snapshot just written
    records_before = record_count;
    accepted_before = accepted_count;
    apb_write(REGISTER_PERF_CONTROL, PERF_ENABLE | PERF_FULL_START | PERF_SNAPSHOT);
    note("presetn asserted");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (10) @(negedge pclk);
    if (record_count == records_before && accepted_count == accepted_before)
      report("rays stopped flowing during the APB reset");

    // read the reset values from the first cycle after the reset, and keep rays waiting
    presetn = 1'b1;
    note("presetn released, APB read in the first cycle after");
    apb_expect(REGISTER_PERF_STATUS, 32'h0);
    bank_freeze <= 1'b1;
    stall_allowed <= 1'b1;
    apb_expect(REGISTER_ROOT, 32'h0);
    apb_expect(REGISTER_NODE_BASE, 32'h0);
    apb_expect(REGISTER_WATERMARK, watermark_word(0, 512));
    apb_write(REGISTER_ROOT, case_root);
    apb_write(REGISTER_NODE_BASE, bank_base);
    apb_expect(REGISTER_PERF_CONTROL, 32'h0);
    perf_read(counts);
    perf_expect(counts, 0, 0, "counters after the APB reset");

    // the enable of 0 stops the counters, which keep their values
    perf_snapshot(32'h0, kept, "after the APB reset");
    perf_expect_later(counted, kept, "counters kept through the APB reset");
    surplus = surplus_cycles;
    wait_clk(200);
    perf_snapshot(32'h0, stopped, "200 cycles later with the enable off");
    perf_expect(stopped, kept.busy, kept.cycles, "counters with the enable off");
    if (surplus_cycles < surplus + 200)
      report("rays did not wait outside the lanes with the enable off");

    // enable again: the count goes on from the kept values
    apb_write(REGISTER_PERF_CONTROL, PERF_ENABLE);
    wait_clk(200);
    perf_snapshot(PERF_ENABLE, counts, "with the enable back on");
    perf_expect_later(stopped, counts, "counting on after the APB reset");
    bank_freeze <= 1'b0;
    stall_allowed <= 1'b0;
    run_rays(case_rays - 16);

    // send the last rays on the rewritten configuration
    wait_status(32'h0003_03FF, (32'b1 << STATUS_IDLE), "rewritten configuration applied");
    run_rays(case_rays);
  endtask

  task automatic run_apb_busy();
    counts_t counts;
    counts_t cleared;
    int first_batch;
    logic [31:0] status;
    logic [31:0] new_base;

    first_batch = case_rays / 2;
    new_base = bank_base + 32'h0100_0000;

    // fill the pool to the high watermark with the banks frozen
    bank_freeze <= 1'b1;
    stall_allowed <= 1'b1;
    set_watermarks(10, 20);
    ray_stop = first_batch;
    ray_enable = 1'b1;
    check_high_watermark(20);
    wait_status(32'h000F_03FF, (32'b1 << STATUS_AT_HIGH) | 32'd20, "occupancy 20 at the high watermark");

    // rays that have all reached their lanes do not wait, so nothing counts
    perf_clear(PERF_ENABLE, "with every ray in a lane");
    wait_clk(200);
    perf_snapshot(PERF_ENABLE, counts, "with every ray in a lane");
    perf_expect(counts, 0, 0, "counters with no ray waiting");

    // write a new root and node base with rays in flight
    note($sformatf("writing root %08h and node base %08h with rays in flight", case_beats, new_base));
    apb_write(REGISTER_ROOT, case_beats);
    apb_write(REGISTER_NODE_BASE, new_base);
    wait_status(32'h0002_0000, 32'h0002_0000, "configuration pending");
    apb_write(REGISTER_WATERMARK, watermark_word(0, 512));

    // finish the first batch on the old root and node base
    bank_freeze <= 1'b0;
    stall_allowed <= 1'b0;
    while (ray_index < ray_stop || ray_in_valid || accepted_count != finished_count) begin
      apb_read(REGISTER_STATUS, status);
      if (status[9:0] != 0 && !status[STATUS_PENDING])
        report($sformatf("STATUS %08h: configuration applied with %0d rays in the pool", status, status[9:0]));
    end
    note($sformatf("first %0d rays finished on the old configuration", first_batch));
    wait_status(32'h0003_03FF, (32'b1 << STATUS_IDLE), "new configuration applied");

    // send the second batch on the new ones only
    bank_base = new_base;
    bank_beats = case_beats + int'(node_memory[case_root][121:120]) + 2;
    bank_forbidden = int'(case_root);
    run_rays(case_rays);

    // a snapshot and a clear in one write give the values from before the clear
    perf_snapshot(PERF_ENABLE, counts, "after both batches");
    if (counts.cycles == 0 || counts.busy == 0)
      report("the counters counted nothing over both batches");
    apb_write(REGISTER_PERF_CONTROL, PERF_CLEAR | PERF_SNAPSHOT);
    perf_wait("a clear with a snapshot");
    perf_read(cleared);
    perf_expect(cleared, counts.busy, counts.cycles, "snapshot taken with the clear");
    perf_snapshot(32'h0, cleared, "after the clear");
    perf_expect(cleared, 0, 0, "counters after the clear");
  endtask

  // Pass a few rays through the refill path with fewer rays in the block than the lanes
  // hold, so that the lanes never fill, and check that the full start keeps the counters
  // at the values given.
  task automatic pass_short_batch(input counts_t expected, input string what);
    counts_t counts;
    int accepted_before;
    accepted_before = accepted_count;
    run_rays(ray_index + 20);
    if (accepted_count == accepted_before)
      report($sformatf("no ray passed the refill path %s", what));
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, counts, $sformatf("after 20 rays %s", what));
    perf_expect(counts, expected.busy, expected.cycles, $sformatf("counters after 20 rays %s", what));
  endtask

  task automatic run_drain();
    counts_t none;
    counts_t started;
    counts_t restarted;
    none = '{busy: 0, cycles: 0};

    // arm the full start, which must wait while the lanes are short of a full set
    perf_clear(PERF_ENABLE | PERF_FULL_START, "before the first ray");
    pass_short_batch(none, "before the lanes first filled");

    // a batch that fills the lanes starts the counters
    run_rays(ray_index + 100);
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, started, "after a batch that fills the lanes");
    if (started.cycles == 0)
      report("the counters did not start when the lanes filled");

    // a clear while started arms the full start again
    perf_clear(PERF_ENABLE | PERF_FULL_START, "with the counters started");
    pass_short_batch(none, "after a clear");

    leaf_ready_percent = 50;
    note("leaf port now stalls at random");
    run_rays(ray_index + 100);
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, started, "after a second batch that fills the lanes");
    if (started.cycles == 0)
      report("the counters did not start again when the lanes filled");

    // so does the enable turned off and on again
    perf_snapshot(PERF_FULL_START, restarted, "with the enable off");
    perf_expect(restarted, started.busy, started.cycles, "counters with the enable off");
    perf_snapshot(PERF_ENABLE | PERF_FULL_START, restarted, "with the enable back on");
    perf_expect(restarted, started.busy, started.cycles, "counters with the enable back on");
    pass_short_batch(started, "after the enable came back");
    run_rays(case_rays);
  endtask

  // step the texture bus load while the rays run
  task automatic run_texture();
    int checked;
    texture_percent = 100;
    ray_stop = case_rays;
    ray_enable = 1'b1;
    wait_clk(200);
    note($sformatf("texture bus at 100%%: %0d transfers checked", texture_transfers));
    checked = texture_transfers;
    texture_percent = 50;
    wait_clk(200);
    note($sformatf("texture bus at 50%%: %0d transfers checked", texture_transfers - checked));
    checked = texture_transfers;
    texture_percent = 90;
    run_rays(case_rays);
    note($sformatf("texture bus at 90%%: %0d transfers checked", texture_transfers - checked));
  endtask

  // main sequence

  initial begin : main
    longint limit_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    // choose the settings of each run
    case_name = test_name;
    ray_gap_percent = 10;
    leaf_ready_percent = 80;
    bank_latency_min = 1;
    bank_latency_max = 20;
    bank_stall_percent = 10;
    bank_gap_percent = 10;
    texture_percent = 20;
    base_offset = 32'h0010_0000;
    case (test_name)
      "workload", "equal": begin
        ray_limit = test_name == "workload" ? 800 : 0;
        ray_gap_percent = 0;
        leaf_ready_percent = 100;
        bank_latency_min = 10;
        bank_latency_max = 10;
        bank_stall_percent = 0;
        bank_gap_percent = 0;
        base_offset = 32'h0;
      end
      "random": begin
        ray_limit = 240;
        ray_gap_percent = 25;
        leaf_ready_percent = 60;
        bank_latency_max = 30;
        bank_stall_percent = 25;
        bank_gap_percent = 25;
        texture_percent = 50;
      end
      "rst_clk", "rst_apb", "apb_busy": begin
        case_name = "drain";
        ray_limit = 200;
        ray_gap_percent = 0;
        leaf_ready_percent = 90;
        bank_latency_min = 2;
        bank_latency_max = 8;
        bank_stall_percent = 5;
        bank_gap_percent = 5;
        texture_percent = 40;
        // the clk reset run needs rays left for two batches after the rays it loses
        if (test_name == "rst_clk")
          ray_limit = 260;
      end
      "drain": begin
        ray_limit = 260;
        ray_gap_percent = 0;
        leaf_ready_percent = 100;
        bank_latency_min = 2;
        bank_latency_max = 6;
        bank_stall_percent = 0;
        bank_gap_percent = 0;
      end
      "burst": begin
        ray_gap_percent = 0;
        leaf_ready_percent = 100;
        bank_latency_min = 10;
        bank_latency_max = 10;
        bank_stall_percent = 0;
        bank_gap_percent = 0;
      end
      "final", "fpspecial", "overflow": begin
      end
      "nan_tmax": begin
        ray_gap_percent = 0;
        leaf_ready_percent = 100;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // pick the case folder and ray count
    case_directory = {"tests/cases/", case_name};
    void'($value$plusargs("case=%s", case_directory));
    load_case();
    void'($value$plusargs("rays=%d", ray_limit));
    if ($value$plusargs("node_latency=%d", bank_latency_min))
      bank_latency_max = bank_latency_min;
    if (ray_limit > 0 && ray_limit < case_rays)
      case_rays = ray_limit;
    ray_stop = case_rays;
    bank_beats = case_beats;

    // Move the scene away from the reset value of NODE_BASE, so that any mix-up misses it.
    // The random run places it across the top of the address space to test the wrap-around.
    bank_base = parameters[1] + base_offset;
    if (test_name == "random")
      bank_base = 32'hFFFF_FF80;

    // start the clocks
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      forever begin
        #(PCLK_PERIOD_NS / 2.0);
        pclk = ~pclk;
      end
    join_none

    // start the watchdog
    limit_cycles = 20000 + 100 * longint'(case_rays);
    fork
      begin
        #(real'(limit_cycles) * period_ns);
        fail($sformatf("watchdog after %0d cycles: %0d rays taken, %0d finished", limit_cycles, accepted_count, finished_count));
      end
    join_none

    note($sformatf("clk period %0.3f ns, pclk period %0.1f ns, %0d rays", period_ns, PCLK_PERIOD_NS, case_rays));
    reset_both();
    check_registers();
    configure(case_root, bank_base);
    texture_quiet <= 1'b0;

    case (test_name)
      "workload", "equal": run_workload();
      "rst_clk": run_clk_reset();
      "rst_apb": run_apb_reset();
      "apb_busy": run_apb_busy();
      "drain": run_drain();
      "final": run_texture();
      default: run_rays(case_rays);
    endcase

    finish_run();
  end

endmodule
