// Traversal lane

module rtu_lane
  import rtu_pkg::*;
  import rtu_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        refill_valid,
  input  logic [1:0]                  refill_beat,
  input  logic [8:0]                  refill_ray_id,
  input  logic [63:0]                 refill_data,
  output logic                        slot_free,
  output logic                        box_busy,
  output logic                        leaf_valid,
  output logic                        leaf_final,
  output logic [63:0]                 leaf_data,
  input  logic                        leaf_taken,
  input  logic [31:0]                 cfg_root,
  input  logic [31:0]                 cfg_node_base,
  output logic                        node_req_valid,
  output logic [31:0]                 node_req_addr,
  output logic [2:0]                  node_req_tag,
  input  logic                        node_req_ready,
  input  logic                        node_rsp_valid,
  input  logic [127:0]                node_rsp_data,
  input  logic [2:0]                  node_rsp_tag,
  output logic                        node_rsp_ready
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register the refill beats
  logic        refill_valid_q;
  logic [1:0]  refill_beat_q;
  logic [8:0]  refill_ray_id_q;
  logic [63:0] refill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
    end else begin
      refill_valid_q <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid) begin
      refill_beat_q <= refill_beat;
      refill_ray_id_q <= refill_ray_id;
      refill_data_q <= refill_data;
    end
  end

  // register the node responses
  logic         rsp_valid_q;
  logic [2:0]   rsp_tag_q;
  logic [127:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_rsp_ready <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      node_rsp_ready <= 1'b1;
      rsp_valid_q <= node_rsp_valid && node_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rsp_valid) begin
      rsp_tag_q <= node_rsp_tag;
      rsp_data_q <= node_rsp_data;
    end
  end

  // take the configuration while the lane holds no ray
  logic        idle;
  logic [31:0] cfg_root_q;
  logic [31:0] cfg_node_base_q;
  logic [31:0] root_address_q;

  always_ff @(posedge clk) begin
    if (idle) begin
      cfg_root_q <= cfg_root;
      cfg_node_base_q <= cfg_node_base;
      root_address_q <= cfg_node_base_q + cfg_root_q;
    end
  end

  // slots
  logic        wants_root [RAY_SLOTS];
  logic        wants_pop [RAY_SLOTS];
  logic [95:0] origin [RAY_SLOTS];
  logic [95:0] direction [RAY_SLOTS];
  logic [31:0] tmax [RAY_SLOTS];
  logic [31:0] walk_tmin [RAY_SLOTS];
  logic [31:0] last_exit [RAY_SLOTS];
  logic [8:0]  ray_id [RAY_SLOTS];
  logic        sticky [RAY_SLOTS];
  logic        clear_valid;
  logic [2:0]  clear_slot;
  logic        root_grant_valid;
  logic [2:0]  root_grant_slot;
  logic        complete_valid;
  logic [2:0]  complete_slot;
  logic        complete_dispatched;
  logic        pop_leaf;
  logic        pop_internal;
  logic        pop_restart;
  logic        pop_final;
  logic [2:0]  pop_slot;
  logic [31:0] pop_exit;
  logic        pop_dropped_below;

  rtu_lane_slots u_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .refill_valid        (refill_valid_q),
    .refill_beat         (refill_beat_q),
    .refill_ray_id       (refill_ray_id_q),
    .refill_data         (refill_data_q),
    .root_grant_valid    (root_grant_valid),
    .root_grant_slot     (root_grant_slot),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_dispatched (complete_dispatched),
    .pop_leaf            (pop_leaf),
    .pop_internal        (pop_internal),
    .pop_restart         (pop_restart),
    .pop_final           (pop_final),
    .pop_slot            (pop_slot),
    .pop_exit            (pop_exit),
    .pop_dropped_below   (pop_dropped_below),
    .clear_valid         (clear_valid),
    .clear_slot          (clear_slot),
    .wants_root          (wants_root),
    .wants_pop           (wants_pop),
    .origin              (origin),
    .direction           (direction),
    .tmax                (tmax),
    .walk_tmin           (walk_tmin),
    .last_exit           (last_exit),
    .ray_id              (ray_id),
    .sticky              (sticky),
    .idle                (idle)
  );

  // node responses and per-slot node buffers
  logic         setup_in_valid;
  logic [2:0]   setup_in_slot;
  logic [95:0]  setup_in_p;
  logic [23:0]  setup_in_e;
  logic [95:0]  setup_in_origin;
  logic [95:0]  setup_in_dir;
  logic         setup_out_valid;
  logic [2:0]   setup_out_slot;
  logic [95:0]  setup_out_s;
  logic [95:0]  setup_out_c;
  logic         header_valid;
  logic [2:0]   header_slot;
  logic [2:0]   read_slot;
  logic [1:0]   read_child;
  logic         read_present;
  logic [1:0]   read_last_child;
  logic [23:0]  read_qlo;
  logic [23:0]  read_qhi;
  logic         read_leaf;
  logic [31:0]  read_reference;
  logic         read_setup_ready;
  logic [95:0]  read_s;
  logic [95:0]  read_c;

  rtu_lane_response u_response (
    .clk              (clk),
    .rst_n            (rst_n),
    .rsp_valid        (rsp_valid_q),
    .rsp_tag          (rsp_tag_q),
    .rsp_data         (rsp_data_q),
    .node_base        (cfg_node_base_q),
    .origin           (origin),
    .direction        (direction),
    .setup_in_valid   (setup_in_valid),
    .setup_in_slot    (setup_in_slot),
    .setup_in_p       (setup_in_p),
    .setup_in_e       (setup_in_e),
    .setup_in_origin  (setup_in_origin),
    .setup_in_dir     (setup_in_dir),
    .setup_out_valid  (setup_out_valid),
    .setup_out_slot   (setup_out_slot),
    .setup_out_s      (setup_out_s),
    .setup_out_c      (setup_out_c),
    .header_valid     (header_valid),
    .header_slot      (header_slot),
    .read_slot        (read_slot),
    .read_child       (read_child),
    .read_present     (read_present),
    .read_last_child  (read_last_child),
    .read_qlo         (read_qlo),
    .read_qhi         (read_qhi),
    .read_leaf        (read_leaf),
    .read_reference   (read_reference),
    .read_setup_ready (read_setup_ready),
    .read_s           (read_s),
    .read_c           (read_c)
  );

  rtu_node_setup u_node_setup (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (setup_in_valid),
    .in_slot   (setup_in_slot),
    .in_p      (setup_in_p),
    .in_e      (setup_in_e),
    .in_origin (setup_in_origin),
    .in_dir    (setup_in_dir),
    .out_valid (setup_out_valid),
    .out_slot  (setup_out_slot),
    .out_s     (setup_out_s),
    .out_c     (setup_out_c)
  );

  // tester feed
  logic        test_valid;
  logic [2:0]  test_slot;
  logic [1:0]  test_child;
  logic        test_last;
  logic [23:0] test_qlo;
  logic [23:0] test_qhi;
  logic        test_leaf;
  logic [31:0] test_reference;
  logic [95:0] test_s;
  logic [95:0] test_c;
  logic [2:0]  test_dir_sign;
  logic [31:0] test_tmin;
  logic [31:0] test_tmax;

  rtu_lane_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .header_valid     (header_valid),
    .header_slot      (header_slot),
    .read_slot        (read_slot),
    .read_child       (read_child),
    .read_present     (read_present),
    .read_last_child  (read_last_child),
    .read_qlo         (read_qlo),
    .read_qhi         (read_qhi),
    .read_leaf        (read_leaf),
    .read_reference   (read_reference),
    .read_setup_ready (read_setup_ready),
    .read_s           (read_s),
    .read_c           (read_c),
    .direction        (direction),
    .walk_tmin        (walk_tmin),
    .tmax             (tmax),
    .test_valid       (test_valid),
    .test_slot        (test_slot),
    .test_child       (test_child),
    .test_last        (test_last),
    .test_qlo         (test_qlo),
    .test_qhi         (test_qhi),
    .test_leaf        (test_leaf),
    .test_reference   (test_reference),
    .test_s           (test_s),
    .test_c           (test_c),
    .test_dir_sign    (test_dir_sign),
    .test_tmin        (test_tmin),
    .test_tmax        (test_tmax)
  );

  // box tester
  logic        result_valid;
  logic [2:0]  result_slot;
  logic [1:0]  result_child;
  logic        result_last;
  logic        result_leaf;
  logic [31:0] result_reference;
  logic        result_hit;
  logic [31:0] result_entry;
  logic [31:0] result_exit;

  logic tester_busy;

  rtu_box_tester u_box_tester (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (test_valid),
    .in_slot     (test_slot),
    .in_child    (test_child),
    .in_last     (test_last),
    .in_qlo      (test_qlo),
    .in_qhi      (test_qhi),
    .in_leaf     (test_leaf),
    .in_ref      (test_reference),
    .in_s        (test_s),
    .in_c        (test_c),
    .in_dir_sign (test_dir_sign),
    .in_tmin     (test_tmin),
    .in_tmax     (test_tmax),
    .out_valid   (result_valid),
    .out_slot    (result_slot),
    .out_child   (result_child),
    .out_last    (result_last),
    .out_leaf    (result_leaf),
    .out_ref     (result_reference),
    .out_hit     (result_hit),
    .out_entry   (result_entry),
    .out_exit    (result_exit),
    .busy        (tester_busy)
  );

  // report the tester's busy cycles to the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_busy <= 1'b0;
    end else begin
      box_busy <= tester_busy;
    end
  end

  // sort the hits and fetch the nearest
  logic         request_space;
  logic         dispatch_valid;
  logic [2:0]   dispatch_slot;
  logic [31:0]  dispatch_address;
  logic         push_valid;
  logic [2:0]   push_slot;
  logic         push_two;
  logic         push_limit_seven;
  stack_entry_t push_first;
  stack_entry_t push_second;

  rtu_lane_sort u_sort (
    .clk                 (clk),
    .rst_n               (rst_n),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_child        (result_child),
    .result_last         (result_last),
    .result_leaf         (result_leaf),
    .result_reference    (result_reference),
    .result_hit          (result_hit),
    .result_entry        (result_entry),
    .result_exit         (result_exit),
    .request_space       (request_space),
    .dispatch_valid      (dispatch_valid),
    .dispatch_slot       (dispatch_slot),
    .dispatch_address    (dispatch_address),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_dispatched (complete_dispatched),
    .push_valid          (push_valid),
    .push_slot           (push_slot),
    .push_two            (push_two),
    .push_limit_seven    (push_limit_seven),
    .push_first          (push_first),
    .push_second         (push_second)
  );

  // stacks
  logic [2:0]   stack_read_slot;
  stack_entry_t stack_read_top;
  logic         stack_read_empty;
  logic         stack_read_overflow;
  logic [31:0]  stack_read_dropped_min;

  rtu_lane_stack u_stack (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .restart_valid    (pop_restart),
    .restart_slot     (pop_slot),
    .push_valid       (push_valid),
    .push_slot        (push_slot),
    .push_two         (push_two),
    .push_limit_seven (push_limit_seven),
    .push_first       (push_first),
    .push_second      (push_second),
    .pop_valid        (pop_leaf || pop_internal),
    .pop_slot         (pop_slot),
    .read_slot        (stack_read_slot),
    .read_top         (stack_read_top),
    .read_empty       (stack_read_empty),
    .read_overflow    (stack_read_overflow),
    .read_dropped_min (stack_read_dropped_min)
  );

  // pop, records and ray end
  logic        record_space;
  logic        pop_request_valid;
  logic [31:0] pop_request_address;
  logic        record_valid;
  logic        record_final;
  logic [63:0] record_data;
  logic        node_finishing;

  // Pops and root fetches give way to the nearest-hit fetch in any cycle in
  // which a node finishes, decided from the tester's output register alone.
  assign node_finishing = result_valid && result_last;

  rtu_lane_pop u_pop (
    .clk               (clk),
    .rst_n             (rst_n),
    .wants_pop         (wants_pop),
    .walk_tmin         (walk_tmin),
    .last_exit         (last_exit),
    .ray_id            (ray_id),
    .sticky            (sticky),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .read_slot         (stack_read_slot),
    .read_top          (stack_read_top),
    .read_empty        (stack_read_empty),
    .read_overflow     (stack_read_overflow),
    .read_dropped_min  (stack_read_dropped_min),
    .record_space      (record_space),
    .request_space     (request_space),
    .request_taken     (node_finishing),
    .pop_leaf          (pop_leaf),
    .pop_internal      (pop_internal),
    .pop_restart       (pop_restart),
    .pop_final         (pop_final),
    .pop_slot          (pop_slot),
    .pop_exit          (pop_exit),
    .pop_dropped_below (pop_dropped_below),
    .request_valid     (pop_request_valid),
    .request_address   (pop_request_address),
    .record_valid      (record_valid),
    .record_final      (record_final),
    .record_data       (record_data),
    .slot_free         (slot_free)
  );

  // node requests
  rtu_lane_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .root_address     (root_address_q),
    .wants_root       (wants_root),
    .root_grant_valid (root_grant_valid),
    .root_grant_slot  (root_grant_slot),
    .dispatch_valid   (dispatch_valid),
    .dispatch_slot    (dispatch_slot),
    .dispatch_address (dispatch_address),
    .pop_valid        (pop_request_valid),
    .pop_slot         (pop_slot),
    .pop_address      (pop_request_address),
    .request_taken    (node_finishing),
    .request_space    (request_space),
    .node_req_valid   (node_req_valid),
    .node_req_addr    (node_req_addr),
    .node_req_tag     (node_req_tag),
    .node_req_ready   (node_req_ready)
  );

  // record port
  rtu_lane_record u_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_final (record_final),
    .record_data  (record_data),
    .record_space (record_space),
    .leaf_valid   (leaf_valid),
    .leaf_final   (leaf_final),
    .leaf_data    (leaf_data),
    .leaf_taken   (leaf_taken)
  );

endmodule
