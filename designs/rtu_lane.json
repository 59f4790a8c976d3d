{
  "top": "rtu_lane",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_fp_pkg.sv",
    "rtl/rtu_lane_pkg.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_lane_fetch.sv",
    "rtl/rtu_lane_issue.sv",
    "rtl/rtu_lane_pop.sv",
    "rtl/rtu_lane_record.sv",
    "rtl/rtu_lane_response.sv",
    "rtl/rtu_lane_slots.sv",
    "rtl/rtu_lane_sort.sv",
    "rtl/rtu_lane_stack.sv",
    "rtl/rtu_fp_mul.sv",
    "rtl/rtu_fp_sub.sv",
    "rtl/rtu_node_setup.sv",
    "rtl/rtu_plane_unit.sv",
    "rtl/rtu_box_tester.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "urmston_rtu_tb",
    "files": [
      "rtl/rtu_refill_pkg.sv",
      "rtl/rtu_apb_regs.sv",
      "rtl/rtu_clock_gate.sv",
      "rtl/rtu_config_sync.sv",
      "rtl/rtu_inverse_butterfly.sv",
      "rtl/rtu_leaf_writer.sv",
      "rtl/rtu_ray_pool.sv",
      "rtl/rtu_refill_arbiter.sv",
      "rtl/rtu_refill_butterfly.sv",
      "rtl/rtu_refill_network.sv",
      "rtl/rtu_refill_path.sv",
      "rtl/rtu_refill_route.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_result_network.sv",
      "rtl/rtu_send_register.sv",
      "rtl/rtu_sram_leaf.sv",
      "rtl/rtu_sram_pool.sv",
      "rtl/rtu_stage_window.sv",
      "rtl/rtu_sync.sv",
      "rtl/rtu_texture_pipe.sv",
      "rtl/urmston_rtu.sv",
      "rtl/models/ICGx1_ASAP7_75t_R.sv",
      "rtl/models/fakeram7_256x256.sv",
      "rtl/models/fakeram_256x64.sv",
      "tb/apb_driver.sv",
      "tb/leaf_scoreboard.sv",
      "tb/node_bank_model.sv",
      "tb/ray_driver.sv",
      "tb/texture_checker.sv",
      "tb/urmston_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane00",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=rst_clk",
      "+test=rst_apb",
      "+test=apb_busy",
      "+test=overflow",
      "+test=final",
      "+test=drain",
      "+test=burst",
      "+test=fpspecial",
      "+test=nan_tmax"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model/traverse.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_lane.tcl",
    "sdc": [
      "constraints/rtu_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
