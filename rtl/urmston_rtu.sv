// Urmston-RTU top level

module urmston_rtu
  import rtu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [10:0]   scan_in,
  output logic [10:0]   scan_out,

  input  logic          ray_in_valid,
  output logic          ray_in_ready,
  input  logic [255:0]  ray_in_data,

  output logic          leaf_out_valid,
  input  logic          leaf_out_ready,
  output logic [63:0]   leaf_out_data,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          tex_in_valid,
  input  logic [7:0]    tex_in_tag,
  input  logic [255:0]  tex_in_data,

  output logic          tex_out_valid,
  output logic [7:0]    tex_out_tag,
  output logic [255:0]  tex_out_data,

  output logic          node00_req_valid,
  output logic [31:0]   node00_req_addr,
  output logic [2:0]    node00_req_tag,
  input  logic          node00_req_ready,
  input  logic          node00_rsp_valid,
  input  logic [127:0]  node00_rsp_data,
  input  logic [2:0]    node00_rsp_tag,
  output logic          node00_rsp_ready,

  output logic          node01_req_valid,
  output logic [31:0]   node01_req_addr,
  output logic [2:0]    node01_req_tag,
  input  logic          node01_req_ready,
  input  logic          node01_rsp_valid,
  input  logic [127:0]  node01_rsp_data,
  input  logic [2:0]    node01_rsp_tag,
  output logic          node01_rsp_ready,

  output logic          node02_req_valid,
  output logic [31:0]   node02_req_addr,
  output logic [2:0]    node02_req_tag,
  input  logic          node02_req_ready,
  input  logic          node02_rsp_valid,
  input  logic [127:0]  node02_rsp_data,
  input  logic [2:0]    node02_rsp_tag,
  output logic          node02_rsp_ready,

  output logic          node03_req_valid,
  output logic [31:0]   node03_req_addr,
  output logic [2:0]    node03_req_tag,
  input  logic          node03_req_ready,
  input  logic          node03_rsp_valid,
  input  logic [127:0]  node03_rsp_data,
  input  logic [2:0]    node03_rsp_tag,
  output logic          node03_rsp_ready,

  output logic          node04_req_valid,
  output logic [31:0]   node04_req_addr,
  output logic [2:0]    node04_req_tag,
  input  logic          node04_req_ready,
  input  logic          node04_rsp_valid,
  input  logic [127:0]  node04_rsp_data,
  input  logic [2:0]    node04_rsp_tag,
  output logic          node04_rsp_ready,

  output logic          node05_req_valid,
  output logic [31:0]   node05_req_addr,
  output logic [2:0]    node05_req_tag,
  input  logic          node05_req_ready,
  input  logic          node05_rsp_valid,
  input  logic [127:0]  node05_rsp_data,
  input  logic [2:0]    node05_rsp_tag,
  output logic          node05_rsp_ready,

  output logic          node06_req_valid,
  output logic [31:0]   node06_req_addr,
  output logic [2:0]    node06_req_tag,
  input  logic          node06_req_ready,
  input  logic          node06_rsp_valid,
  input  logic [127:0]  node06_rsp_data,
  input  logic [2:0]    node06_rsp_tag,
  output logic          node06_rsp_ready,

  output logic          node07_req_valid,
  output logic [31:0]   node07_req_addr,
  output logic [2:0]    node07_req_tag,
  input  logic          node07_req_ready,
  input  logic          node07_rsp_valid,
  input  logic [127:0]  node07_rsp_data,
  input  logic [2:0]    node07_rsp_tag,
  output logic          node07_rsp_ready,

  output logic          node08_req_valid,
  output logic [31:0]   node08_req_addr,
  output logic [2:0]    node08_req_tag,
  input  logic          node08_req_ready,
  input  logic          node08_rsp_valid,
  input  logic [127:0]  node08_rsp_data,
  input  logic [2:0]    node08_rsp_tag,
  output logic          node08_rsp_ready,

  output logic          node09_req_valid,
  output logic [31:0]   node09_req_addr,
  output logic [2:0]    node09_req_tag,
  input  logic          node09_req_ready,
  input  logic          node09_rsp_valid,
  input  logic [127:0]  node09_rsp_data,
  input  logic [2:0]    node09_rsp_tag,
  output logic          node09_rsp_ready,

  output logic          node10_req_valid,
  output logic [31:0]   node10_req_addr,
  output logic [2:0]    node10_req_tag,
  input  logic          node10_req_ready,
  input  logic          node10_rsp_valid,
  input  logic [127:0]  node10_rsp_data,
  input  logic [2:0]    node10_rsp_tag,
  output logic          node10_rsp_ready,

  output logic          node11_req_valid,
  output logic [31:0]   node11_req_addr,
  output logic [2:0]    node11_req_tag,
  input  logic          node11_req_ready,
  input  logic          node11_rsp_valid,
  input  logic [127:0]  node11_rsp_data,
  input  logic [2:0]    node11_rsp_tag,
  output logic          node11_rsp_ready,

  output logic          node12_req_valid,
  output logic [31:0]   node12_req_addr,
  output logic [2:0]    node12_req_tag,
  input  logic          node12_req_ready,
  input  logic          node12_rsp_valid,
  input  logic [127:0]  node12_rsp_data,
  input  logic [2:0]    node12_rsp_tag,
  output logic          node12_rsp_ready,

  output logic          node13_req_valid,
  output logic [31:0]   node13_req_addr,
  output logic [2:0]    node13_req_tag,
  input  logic          node13_req_ready,
  input  logic          node13_rsp_valid,
  input  logic [127:0]  node13_rsp_data,
  input  logic [2:0]    node13_rsp_tag,
  output logic          node13_rsp_ready,

  output logic          node14_req_valid,
  output logic [31:0]   node14_req_addr,
  output logic [2:0]    node14_req_tag,
  input  logic          node14_req_ready,
  input  logic          node14_rsp_valid,
  input  logic [127:0]  node14_rsp_data,
  input  logic [2:0]    node14_rsp_tag,
  output logic          node14_rsp_ready,

  output logic          node15_req_valid,
  output logic [31:0]   node15_req_addr,
  output logic [2:0]    node15_req_tag,
  input  logic          node15_req_ready,
  input  logic          node15_rsp_valid,
  input  logic [127:0]  node15_rsp_data,
  input  logic [2:0]    node15_rsp_tag,
  output logic          node15_rsp_ready
);

  // Resets
  logic reset_sync_n;
  logic reset_stage_q;
  logic reset_spine_n_q;
  logic preset_sync_n;

  // Configuration and status crossing
  logic        config_request;
  logic        config_acknowledge;
  logic [31:0] config_root;
  logic [31:0] config_node_base;
  logic [9:0]  config_watermark_low;
  logic [9:0]  config_watermark_high;
  logic        status_request;
  logic        status_acknowledge;
  logic [13:0] status_data;
  logic                       perf_request;
  logic                       perf_acknowledge;
  logic                       perf_enable;
  logic                       perf_clear;
  logic                       perf_snapshot;
  logic                       perf_full_start;
  logic [PERF_BUSY_BITS-1:0]  perf_busy;
  logic [PERF_CYCLE_BITS-1:0] perf_cycles;

  logic        cfg_ready;
  logic [31:0] cfg_root;
  logic [31:0] cfg_node_base;
  logic [9:0]  watermark_high;

  // Ray path
  logic [9:0]    occupancy;
  logic [1:0]    free_valid;
  logic [17:0]   free_id;
  logic [15:0]   slot_free;
  logic [15:0]   box_busy;
  logic          rays_waiting;
  logic          lanes_full;
  logic [15:0]   refill_valid;
  logic [31:0]   refill_beat;
  logic [143:0]  refill_ray_id;
  logic [1023:0] refill_data;

  // Leaf path
  logic [15:0]   leaf_valid;
  logic [15:0]   leaf_final;
  logic [1023:0] leaf_data;
  logic [15:0]   leaf_taken;
  logic [1:0]    take_limit;
  logic [1:0]    route_count;
  logic [1:0]    record_valid;
  logic [129:0]  record;
  logic          leaf_empty;

  // Lane scan chains
  logic [3:0] lane_scan_out [0:15];

  // Synchronize the clk reset and delay it along the spine to the lanes
  rtu_reset_sync u_reset_sync (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_pin_n  (rst_n),
    .reset_sync_n (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_q <= reset_sync_n;
    reset_spine_n_q <= reset_stage_q;
  end

  // Synchronize the APB reset
  rtu_reset_sync u_preset_sync (
    .clk          (pclk),
    .test_mode    (test_mode),
    .reset_pin_n  (presetn),
    .reset_sync_n (preset_sync_n)
  );

  // Tie scan out low, since the chains are stitched in the layout
  assign scan_out = '0;

  // APB registers on pclk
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

  // Configuration copies on clk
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

  // Performance counters on clk
  rtu_perf_counters #(
    .CYCLE_BITS (PERF_CYCLE_BITS),
    .BUSY_BITS  (PERF_BUSY_BITS)
  ) u_perf_counters (
    .clk              (clk),
    .rst_n            (reset_spine_n_q),
    .box_busy         (box_busy),
    .rays_waiting     (rays_waiting),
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

  // Ray pool, arbiter and refill network
  rtu_refill_path u_refill_path (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .cfg_ready      (cfg_ready),
    .watermark_high (watermark_high),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .occupancy      (occupancy),
    .slot_free      (slot_free),
    .refill_valid   (refill_valid),
    .refill_beat    (refill_beat),
    .refill_ray_id  (refill_ray_id),
    .refill_data    (refill_data),
    .rays_waiting   (rays_waiting),
    .lanes_full     (lanes_full)
  );

  // Result network
  rtu_result_network u_result_network (
    .clk          (clk),
    .rst_n        (reset_spine_n_q),
    .lane_valid   (leaf_valid),
    .lane_final   (leaf_final),
    .lane_data    (leaf_data),
    .lane_taken   (leaf_taken),
    .take_limit   (take_limit),
    .route_count  (route_count),
    .record_valid (record_valid),
    .record       (record)
  );

  // Leaf buffer
  rtu_leaf_writer u_leaf_writer (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .record_valid   (record_valid),
    .record         (record),
    .route_count    (route_count),
    .take_limit     (take_limit),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_data  (leaf_out_data),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .empty          (leaf_empty)
  );

  // Texture pass-through
  rtu_texture_pipe u_texture_pipe (
    .clk           (clk),
    .rst_n         (reset_spine_n_q),
    .scan_en       (scan_en),
    .tex_in_valid  (tex_in_valid),
    .tex_in_tag    (tex_in_tag),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_tag   (tex_out_tag),
    .tex_out_data  (tex_out_data)
  );

  // Lanes, north row 00 to 07 and south row 08 to 15, each lane scan chain threading on to the next lane
  rtu_lane u_lane00 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[0]),
    .refill_valid   (refill_valid[0]),
    .refill_beat    (refill_beat[1:0]),
    .refill_ray_id  (refill_ray_id[8:0]),
    .refill_data    (refill_data[63:0]),
    .slot_free      (slot_free[0]),
    .box_busy       (box_busy[0]),
    .leaf_valid     (leaf_valid[0]),
    .leaf_final     (leaf_final[0]),
    .leaf_data      (leaf_data[63:0]),
    .leaf_taken     (leaf_taken[0]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node00_req_valid),
    .node_req_addr  (node00_req_addr),
    .node_req_tag   (node00_req_tag),
    .node_req_ready (node00_req_ready),
    .node_rsp_valid (node00_rsp_valid),
    .node_rsp_data  (node00_rsp_data),
    .node_rsp_tag   (node00_rsp_tag),
    .node_rsp_ready (node00_rsp_ready)
  );

  rtu_lane u_lane01 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[0]),
    .scan_out       (lane_scan_out[1]),
    .refill_valid   (refill_valid[1]),
    .refill_beat    (refill_beat[3:2]),
    .refill_ray_id  (refill_ray_id[17:9]),
    .refill_data    (refill_data[127:64]),
    .slot_free      (slot_free[1]),
    .box_busy       (box_busy[1]),
    .leaf_valid     (leaf_valid[1]),
    .leaf_final     (leaf_final[1]),
    .leaf_data      (leaf_data[127:64]),
    .leaf_taken     (leaf_taken[1]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node01_req_valid),
    .node_req_addr  (node01_req_addr),
    .node_req_tag   (node01_req_tag),
    .node_req_ready (node01_req_ready),
    .node_rsp_valid (node01_rsp_valid),
    .node_rsp_data  (node01_rsp_data),
    .node_rsp_tag   (node01_rsp_tag),
    .node_rsp_ready (node01_rsp_ready)
  );

  rtu_lane u_lane02 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[1]),
    .scan_out       (lane_scan_out[2]),
    .refill_valid   (refill_valid[2]),
    .refill_beat    (refill_beat[5:4]),
    .refill_ray_id  (refill_ray_id[26:18]),
    .refill_data    (refill_data[191:128]),
    .slot_free      (slot_free[2]),
    .box_busy       (box_busy[2]),
    .leaf_valid     (leaf_valid[2]),
    .leaf_final     (leaf_final[2]),
    .leaf_data      (leaf_data[191:128]),
    .leaf_taken     (leaf_taken[2]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node02_req_valid),
    .node_req_addr  (node02_req_addr),
    .node_req_tag   (node02_req_tag),
    .node_req_ready (node02_req_ready),
    .node_rsp_valid (node02_rsp_valid),
    .node_rsp_data  (node02_rsp_data),
    .node_rsp_tag   (node02_rsp_tag),
    .node_rsp_ready (node02_rsp_ready)
  );

  rtu_lane u_lane03 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[2]),
    .scan_out       (lane_scan_out[3]),
    .refill_valid   (refill_valid[3]),
    .refill_beat    (refill_beat[7:6]),
    .refill_ray_id  (refill_ray_id[35:27]),
    .refill_data    (refill_data[255:192]),
    .slot_free      (slot_free[3]),
    .box_busy       (box_busy[3]),
    .leaf_valid     (leaf_valid[3]),
    .leaf_final     (leaf_final[3]),
    .leaf_data      (leaf_data[255:192]),
    .leaf_taken     (leaf_taken[3]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node03_req_valid),
    .node_req_addr  (node03_req_addr),
    .node_req_tag   (node03_req_tag),
    .node_req_ready (node03_req_ready),
    .node_rsp_valid (node03_rsp_valid),
    .node_rsp_data  (node03_rsp_data),
    .node_rsp_tag   (node03_rsp_tag),
    .node_rsp_ready (node03_rsp_ready)
  );

  rtu_lane u_lane04 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[3]),
    .scan_out       (lane_scan_out[4]),
    .refill_valid   (refill_valid[4]),
    .refill_beat    (refill_beat[9:8]),
    .refill_ray_id  (refill_ray_id[44:36]),
    .refill_data    (refill_data[319:256]),
    .slot_free      (slot_free[4]),
    .box_busy       (box_busy[4]),
    .leaf_valid     (leaf_valid[4]),
    .leaf_final     (leaf_final[4]),
    .leaf_data      (leaf_data[319:256]),
    .leaf_taken     (leaf_taken[4]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node04_req_valid),
    .node_req_addr  (node04_req_addr),
    .node_req_tag   (node04_req_tag),
    .node_req_ready (node04_req_ready),
    .node_rsp_valid (node04_rsp_valid),
    .node_rsp_data  (node04_rsp_data),
    .node_rsp_tag   (node04_rsp_tag),
    .node_rsp_ready (node04_rsp_ready)
  );

  rtu_lane u_lane05 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[4]),
    .scan_out       (lane_scan_out[5]),
    .refill_valid   (refill_valid[5]),
    .refill_beat    (refill_beat[11:10]),
    .refill_ray_id  (refill_ray_id[53:45]),
    .refill_data    (refill_data[383:320]),
    .slot_free      (slot_free[5]),
    .box_busy       (box_busy[5]),
    .leaf_valid     (leaf_valid[5]),
    .leaf_final     (leaf_final[5]),
    .leaf_data      (leaf_data[383:320]),
    .leaf_taken     (leaf_taken[5]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node05_req_valid),
    .node_req_addr  (node05_req_addr),
    .node_req_tag   (node05_req_tag),
    .node_req_ready (node05_req_ready),
    .node_rsp_valid (node05_rsp_valid),
    .node_rsp_data  (node05_rsp_data),
    .node_rsp_tag   (node05_rsp_tag),
    .node_rsp_ready (node05_rsp_ready)
  );

  rtu_lane u_lane06 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[5]),
    .scan_out       (lane_scan_out[6]),
    .refill_valid   (refill_valid[6]),
    .refill_beat    (refill_beat[13:12]),
    .refill_ray_id  (refill_ray_id[62:54]),
    .refill_data    (refill_data[447:384]),
    .slot_free      (slot_free[6]),
    .box_busy       (box_busy[6]),
    .leaf_valid     (leaf_valid[6]),
    .leaf_final     (leaf_final[6]),
    .leaf_data      (leaf_data[447:384]),
    .leaf_taken     (leaf_taken[6]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node06_req_valid),
    .node_req_addr  (node06_req_addr),
    .node_req_tag   (node06_req_tag),
    .node_req_ready (node06_req_ready),
    .node_rsp_valid (node06_rsp_valid),
    .node_rsp_data  (node06_rsp_data),
    .node_rsp_tag   (node06_rsp_tag),
    .node_rsp_ready (node06_rsp_ready)
  );

  rtu_lane u_lane07 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[6]),
    .scan_out       (lane_scan_out[7]),
    .refill_valid   (refill_valid[7]),
    .refill_beat    (refill_beat[15:14]),
    .refill_ray_id  (refill_ray_id[71:63]),
    .refill_data    (refill_data[511:448]),
    .slot_free      (slot_free[7]),
    .box_busy       (box_busy[7]),
    .leaf_valid     (leaf_valid[7]),
    .leaf_final     (leaf_final[7]),
    .leaf_data      (leaf_data[511:448]),
    .leaf_taken     (leaf_taken[7]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node07_req_valid),
    .node_req_addr  (node07_req_addr),
    .node_req_tag   (node07_req_tag),
    .node_req_ready (node07_req_ready),
    .node_rsp_valid (node07_rsp_valid),
    .node_rsp_data  (node07_rsp_data),
    .node_rsp_tag   (node07_rsp_tag),
    .node_rsp_ready (node07_rsp_ready)
  );

  rtu_lane u_lane08 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[8]),
    .refill_valid   (refill_valid[8]),
    .refill_beat    (refill_beat[17:16]),
    .refill_ray_id  (refill_ray_id[80:72]),
    .refill_data    (refill_data[575:512]),
    .slot_free      (slot_free[8]),
    .box_busy       (box_busy[8]),
    .leaf_valid     (leaf_valid[8]),
    .leaf_final     (leaf_final[8]),
    .leaf_data      (leaf_data[575:512]),
    .leaf_taken     (leaf_taken[8]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node08_req_valid),
    .node_req_addr  (node08_req_addr),
    .node_req_tag   (node08_req_tag),
    .node_req_ready (node08_req_ready),
    .node_rsp_valid (node08_rsp_valid),
    .node_rsp_data  (node08_rsp_data),
    .node_rsp_tag   (node08_rsp_tag),
    .node_rsp_ready (node08_rsp_ready)
  );

  rtu_lane u_lane09 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[8]),
    .scan_out       (lane_scan_out[9]),
    .refill_valid   (refill_valid[9]),
    .refill_beat    (refill_beat[19:18]),
    .refill_ray_id  (refill_ray_id[89:81]),
    .refill_data    (refill_data[639:576]),
    .slot_free      (slot_free[9]),
    .box_busy       (box_busy[9]),
    .leaf_valid     (leaf_valid[9]),
    .leaf_final     (leaf_final[9]),
    .leaf_data      (leaf_data[639:576]),
    .leaf_taken     (leaf_taken[9]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node09_req_valid),
    .node_req_addr  (node09_req_addr),
    .node_req_tag   (node09_req_tag),
    .node_req_ready (node09_req_ready),
    .node_rsp_valid (node09_rsp_valid),
    .node_rsp_data  (node09_rsp_data),
    .node_rsp_tag   (node09_rsp_tag),
    .node_rsp_ready (node09_rsp_ready)
  );

  rtu_lane u_lane10 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[9]),
    .scan_out       (lane_scan_out[10]),
    .refill_valid   (refill_valid[10]),
    .refill_beat    (refill_beat[21:20]),
    .refill_ray_id  (refill_ray_id[98:90]),
    .refill_data    (refill_data[703:640]),
    .slot_free      (slot_free[10]),
    .box_busy       (box_busy[10]),
    .leaf_valid     (leaf_valid[10]),
    .leaf_final     (leaf_final[10]),
    .leaf_data      (leaf_data[703:640]),
    .leaf_taken     (leaf_taken[10]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node10_req_valid),
    .node_req_addr  (node10_req_addr),
    .node_req_tag   (node10_req_tag),
    .node_req_ready (node10_req_ready),
    .node_rsp_valid (node10_rsp_valid),
    .node_rsp_data  (node10_rsp_data),
    .node_rsp_tag   (node10_rsp_tag),
    .node_rsp_ready (node10_rsp_ready)
  );

  rtu_lane u_lane11 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[10]),
    .scan_out       (lane_scan_out[11]),
    .refill_valid   (refill_valid[11]),
    .refill_beat    (refill_beat[23:22]),
    .refill_ray_id  (refill_ray_id[107:99]),
    .refill_data    (refill_data[767:704]),
    .slot_free      (slot_free[11]),
    .box_busy       (box_busy[11]),
    .leaf_valid     (leaf_valid[11]),
    .leaf_final     (leaf_final[11]),
    .leaf_data      (leaf_data[767:704]),
    .leaf_taken     (leaf_taken[11]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node11_req_valid),
    .node_req_addr  (node11_req_addr),
    .node_req_tag   (node11_req_tag),
    .node_req_ready (node11_req_ready),
    .node_rsp_valid (node11_rsp_valid),
    .node_rsp_data  (node11_rsp_data),
    .node_rsp_tag   (node11_rsp_tag),
    .node_rsp_ready (node11_rsp_ready)
  );

  rtu_lane u_lane12 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[11]),
    .scan_out       (lane_scan_out[12]),
    .refill_valid   (refill_valid[12]),
    .refill_beat    (refill_beat[25:24]),
    .refill_ray_id  (refill_ray_id[116:108]),
    .refill_data    (refill_data[831:768]),
    .slot_free      (slot_free[12]),
    .box_busy       (box_busy[12]),
    .leaf_valid     (leaf_valid[12]),
    .leaf_final     (leaf_final[12]),
    .leaf_data      (leaf_data[831:768]),
    .leaf_taken     (leaf_taken[12]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node12_req_valid),
    .node_req_addr  (node12_req_addr),
    .node_req_tag   (node12_req_tag),
    .node_req_ready (node12_req_ready),
    .node_rsp_valid (node12_rsp_valid),
    .node_rsp_data  (node12_rsp_data),
    .node_rsp_tag   (node12_rsp_tag),
    .node_rsp_ready (node12_rsp_ready)
  );

  rtu_lane u_lane13 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[12]),
    .scan_out       (lane_scan_out[13]),
    .refill_valid   (refill_valid[13]),
    .refill_beat    (refill_beat[27:26]),
    .refill_ray_id  (refill_ray_id[125:117]),
    .refill_data    (refill_data[895:832]),
    .slot_free      (slot_free[13]),
    .box_busy       (box_busy[13]),
    .leaf_valid     (leaf_valid[13]),
    .leaf_final     (leaf_final[13]),
    .leaf_data      (leaf_data[895:832]),
    .leaf_taken     (leaf_taken[13]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node13_req_valid),
    .node_req_addr  (node13_req_addr),
    .node_req_tag   (node13_req_tag),
    .node_req_ready (node13_req_ready),
    .node_rsp_valid (node13_rsp_valid),
    .node_rsp_data  (node13_rsp_data),
    .node_rsp_tag   (node13_rsp_tag),
    .node_rsp_ready (node13_rsp_ready)
  );

  rtu_lane u_lane14 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[13]),
    .scan_out       (lane_scan_out[14]),
    .refill_valid   (refill_valid[14]),
    .refill_beat    (refill_beat[29:28]),
    .refill_ray_id  (refill_ray_id[134:126]),
    .refill_data    (refill_data[959:896]),
    .slot_free      (slot_free[14]),
    .box_busy       (box_busy[14]),
    .leaf_valid     (leaf_valid[14]),
    .leaf_final     (leaf_final[14]),
    .leaf_data      (leaf_data[959:896]),
    .leaf_taken     (leaf_taken[14]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node14_req_valid),
    .node_req_addr  (node14_req_addr),
    .node_req_tag   (node14_req_tag),
    .node_req_ready (node14_req_ready),
    .node_rsp_valid (node14_rsp_valid),
    .node_rsp_data  (node14_rsp_data),
    .node_rsp_tag   (node14_rsp_tag),
    .node_rsp_ready (node14_rsp_ready)
  );

  rtu_lane u_lane15 (
    .clk            (clk),
    .rst_n          (reset_spine_n_q),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_out[14]),
    .scan_out       (lane_scan_out[15]),
    .refill_valid   (refill_valid[15]),
    .refill_beat    (refill_beat[31:30]),
    .refill_ray_id  (refill_ray_id[143:135]),
    .refill_data    (refill_data[1023:960]),
    .slot_free      (slot_free[15]),
    .box_busy       (box_busy[15]),
    .leaf_valid     (leaf_valid[15]),
    .leaf_final     (leaf_final[15]),
    .leaf_data      (leaf_data[1023:960]),
    .leaf_taken     (leaf_taken[15]),
    .cfg_root       (cfg_root),
    .cfg_node_base  (cfg_node_base),
    .node_req_valid (node15_req_valid),
    .node_req_addr  (node15_req_addr),
    .node_req_tag   (node15_req_tag),
    .node_req_ready (node15_req_ready),
    .node_rsp_valid (node15_rsp_valid),
    .node_rsp_data  (node15_rsp_data),
    .node_rsp_tag   (node15_rsp_tag),
    .node_rsp_ready (node15_rsp_ready)
  );

endmodule
