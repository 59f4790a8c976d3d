// Reset bench in four states

`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 5.0;
  // Edges of its own clock from a reset pin's fall until its ports show the reset: the clk reset passes
  // two synchronizer stages, two spine stages and the lane's output register, the APB reset two
  // synchronizer stages and the slave-error register. Outputs are checked for unknowns from SETTLE
  // edges after the first fall on.
  localparam int CLK_RESET_EDGES = 6;
  localparam int PCLK_RESET_EDGES = 4;
  localparam int SETTLE = 8;
  localparam int LANES = 16;
  localparam int QUEUE = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  logic         ray_in_valid = 1'b0;
  logic         ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic         leaf_out_valid;
  logic         leaf_out_ready = 1'b0;
  logic [63:0]  leaf_out_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tex_in_valid = 1'b0;
  logic [7:0]   tex_in_tag = '0;
  logic [255:0] tex_in_data = '0;
  logic         tex_out_valid;
  logic [7:0]   tex_out_tag;
  logic [255:0] tex_out_data;

  // node ports, gathered into arrays for the responder and the checks
  logic         node_req_valid [LANES];
  logic [2:0]   node_req_tag [LANES];
  logic         node_req_ready [LANES];
  logic         node_rsp_valid [LANES];
  logic [127:0] node_rsp_data [LANES];
  logic [2:0]   node_rsp_tag [LANES];
  logic         node_rsp_ready [LANES];

`define NODE_PORT(number, index) \
  logic         node``number``_req_valid; \
  logic [31:0]  node``number``_req_addr; \
  logic [2:0]   node``number``_req_tag; \
  logic         node``number``_req_ready; \
  logic         node``number``_rsp_valid; \
  logic [127:0] node``number``_rsp_data; \
  logic [2:0]   node``number``_rsp_tag; \
  logic         node``number``_rsp_ready; \
  assign node_req_valid[index] = node``number``_req_valid; \
  assign node_req_tag[index] = node``number``_req_tag; \
  assign node``number``_req_ready = node_req_ready[index]; \
  assign node``number``_rsp_valid = node_rsp_valid[index]; \
  assign node``number``_rsp_data = node_rsp_data[index]; \
  assign node``number``_rsp_tag = node_rsp_tag[index]; \
  assign node_rsp_ready[index] = node``number``_rsp_ready;

  `NODE_PORT(00, 0)
  `NODE_PORT(01, 1)
  `NODE_PORT(02, 2)
  `NODE_PORT(03, 3)
  `NODE_PORT(04, 4)
  `NODE_PORT(05, 5)
  `NODE_PORT(06, 6)
  `NODE_PORT(07, 7)
  `NODE_PORT(08, 8)
  `NODE_PORT(09, 9)
  `NODE_PORT(10, 10)
  `NODE_PORT(11, 11)
  `NODE_PORT(12, 12)
  `NODE_PORT(13, 13)
  `NODE_PORT(14, 14)
  `NODE_PORT(15, 15)

  urmston_rtu dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(0.37);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Every node holds one leaf child whose box contains the bench's rays.
  localparam logic [127:0] NODE_HEADER = {6'd0, 2'd0, 8'd127, 8'd127, 8'd127, 32'd0, 32'd0, 32'd0};
  localparam logic [127:0] NODE_CHILD = {32'd0, 9'd0, 23'h000123, 15'd0, 1'b1, {3{8'd255}}, {3{8'd0}}};
  localparam logic [31:0] HALF = 32'h3F000000;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] FAR = 32'h447A0000;
  localparam logic [255:0] RAY = {FAR, 32'd0, ONE, ONE, ONE, HALF, HALF, HALF};

  // Answer each lane's requests in order, header then child; a lane in reset forgets its requests.
  logic [2:0] pending [LANES][QUEUE];
  int pending_count [LANES];
  logic child_next [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (node_rsp_valid[lane] && node_rsp_ready[lane] === 1'b1) begin
        if (child_next[lane]) begin
          for (int entry = 0; entry < QUEUE - 1; entry++) pending[lane][entry] = pending[lane][entry + 1];
          pending_count[lane]--;
        end
        child_next[lane] = ~child_next[lane];
      end
      if (node_req_valid[lane] === 1'b1 && node_req_ready[lane]) begin
        if (pending_count[lane] == QUEUE) $error("lane %0d has more than %0d requests open", lane, QUEUE);
        else pending[lane][pending_count[lane]++] = node_req_tag[lane];
      end
      if (node_rsp_ready[lane] !== 1'b1) begin
        pending_count[lane] = 0;
        child_next[lane] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      node_req_ready[lane] <= ($urandom_range(3) != 0);
      node_rsp_valid[lane] <= (pending_count[lane] > 0) && ($urandom_range(3) != 0);
      node_rsp_tag[lane] <= pending[lane][0];
      node_rsp_data[lane] <= child_next[lane] ? NODE_CHILD : NODE_HEADER;
    end
  end

  // Offer rays, take records and pass texture words at random, from the first cycle after a reset on.
  logic traffic = 1'b0;
  logic ray_taken = 1'b0;
  always @(posedge clk) begin
    ray_taken <= ray_in_valid && ray_in_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (traffic) begin
      if (!ray_in_valid || ray_taken) begin
        ray_in_valid <= ($urandom_range(1) == 0);
        ray_in_data <= RAY;
      end
      leaf_out_ready <= ($urandom_range(2) != 0);
      tex_in_valid <= ($urandom_range(1) == 0);
      tex_in_tag <= 8'($urandom);
      tex_in_data <= {8{$urandom}};
    end
  end

  // APB transfers
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_traffic(int count);
    for (int access = 0; access < count; access++) begin
      case ($urandom_range(4))
        0: apb_access(1'b1, 12'h000, 32'h0000_0000);
        1: apb_access(1'b1, 12'h004, 32'h0000_0000);
        2: apb_access(1'b1, 12'h008, {6'd0, 10'd400, 6'd0, 10'd8});
        3: apb_access(1'b0, 12'h00C, '0);
        default: apb_access(1'b0, 12'h010, '0);
      endcase
    end
  endtask

  // reset pins: how long each has been low, and whether its first fall has acted
  logic clk_armed = 1'b0;
  logic pclk_armed = 1'b0;
  int clk_low_cycles = 0;
  int pclk_low_cycles = 0;
  int clk_since_fall = -1;
  int pclk_since_fall = -1;

  // Pull a reset pin low for a number of its clock's cycles.
  task automatic clk_reset(int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    $display("reset: rst_n falls at %0t", $time);
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    $display("reset: rst_n rises at %0t", $time);
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    presetn <= 1'b0;
    $display("reset: presetn falls at %0t", $time);
    repeat (cycles) @(negedge pclk);
    presetn <= 1'b1;
    $display("reset: presetn rises at %0t", $time);
  endtask

  always @(posedge clk) begin
    clk_low_cycles <= rst_n ? 0 : clk_low_cycles + 1;
    if (clk_since_fall >= 0) clk_since_fall <= clk_since_fall + 1;
    else if (!rst_n) clk_since_fall <= 1;
    if (clk_since_fall >= SETTLE) clk_armed <= 1'b1;
  end

  always @(posedge pclk) begin
    pclk_low_cycles <= presetn ? 0 : pclk_low_cycles + 1;
    if (pclk_since_fall >= 0) pclk_since_fall <= pclk_since_fall + 1;
    else if (!presetn) pclk_since_fall <= 1;
    if (pclk_since_fall >= SETTLE) pclk_armed <= 1'b1;
  end

  // Check the control outputs at every edge of their clock once their reset has acted.
  int unknowns = 0;
  int busy_in_reset = 0;
  int checked = 0;
  int checked_in_reset = 0;

  task automatic judge(string name, logic value, logic in_reset);
    if ($isunknown(value)) begin
      if (unknowns < 20) $display("ERROR: %s is %b at %0t", name, value, $time);
      unknowns++;
    end else if (in_reset && value !== 1'b0) begin
      if (busy_in_reset < 20) $display("ERROR: %s is 1 in reset at %0t", name, $time);
      busy_in_reset++;
    end
    checked++;
    if (in_reset) checked_in_reset++;
  endtask

  always @(posedge clk) begin
    if (clk_armed) begin
      automatic logic in_reset = (clk_low_cycles >= CLK_RESET_EDGES);
      judge("ray_in_ready", ray_in_ready, in_reset);
      judge("leaf_out_valid", leaf_out_valid, in_reset);
      judge("tex_out_valid", tex_out_valid, in_reset);
      for (int lane = 0; lane < LANES; lane++) begin
        judge($sformatf("node%02d_req_valid", lane), node_req_valid[lane], in_reset);
        judge($sformatf("node%02d_rsp_ready", lane), node_rsp_ready[lane], in_reset);
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_armed) begin
      automatic logic in_reset = (pclk_low_cycles >= PCLK_RESET_EDGES);
      judge("apb_pready", apb_pready, in_reset);
      judge("apb_pslverr", apb_pslverr, in_reset);
    end
  end

  // Count what went through, so that a bench that moved nothing shows.
  int rays = 0;
  int records = 0;
  always @(posedge clk) begin
    if (ray_in_valid && ray_in_ready === 1'b1) rays++;
    if (leaf_out_valid === 1'b1 && leaf_out_ready) records++;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int lane = 0; lane < LANES; lane++) begin
      node_req_ready[lane] = 1'b0;
      node_rsp_valid[lane] = 1'b0;
      node_rsp_tag[lane] = '0;
      node_rsp_data[lane] = '0;
      pending_count[lane] = 0;
      child_next[lane] = 1'b0;
    end

    // power-up: both reset pins low from the start, the clk one released first
    $display("phase: power-up resets");
    $display("reset: rst_n and presetn low from the start");
    fork
      begin
        repeat (12) @(negedge clk);
        rst_n <= 1'b1;
        $display("reset: rst_n rises at %0t", $time);
      end
      begin
        repeat (6) @(negedge pclk);
        presetn <= 1'b1;
        $display("reset: presetn rises at %0t", $time);
      end
    join
    traffic = 1'b1;
    apb_traffic(4);
    repeat (1500) @(negedge clk);

    // clk reset alone, in mid-traffic, with rays offered in the first cycle after it
    $display("phase: clk reset alone");
    clk_reset(6);
    repeat (1500) @(negedge clk);

    // APB reset alone, with an access right after it
    $display("phase: APB reset alone");
    fork
      apb_traffic(6);
      apb_reset(4);
    join
    apb_traffic(3);
    repeat (800) @(negedge clk);

    // both again, the clk one first
    $display("phase: both resets");
    fork
      clk_reset(10);
      begin
        repeat (3) @(negedge clk);
        apb_reset(5);
      end
    join
    apb_traffic(3);
    repeat (1500) @(negedge clk);

    // verdict
    $display("reset bench: %0d checks, %0d of them in reset, %0d rays in, %0d records out",
             checked, checked_in_reset, rays, records);
    if (rays == 0 || records == 0 || checked_in_reset == 0) begin
      $error("RESET BENCH FAIL: no traffic went through, or no check fell in a reset");
    end else if (unknowns != 0 || busy_in_reset != 0) begin
      $error("RESET BENCH FAIL: %0d unknown control outputs, %0d asserted in reset", unknowns, busy_in_reset);
    end else begin
      $display("RESET BENCH PASS");
    end
    $finish;
  end

endmodule
