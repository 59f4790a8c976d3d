{
  "top": "urmston_rtu",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_fp_pkg.sv",
    "rtl/rtu_lane_pkg.sv",
    "rtl/rtu_refill_pkg.sv",
    "rtl/rtu_apb_regs.sv",
    "rtl/rtu_box_tester.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_config_sync.sv",
    "rtl/rtu_fp_mul.sv",
    "rtl/rtu_fp_sub.sv",
    "rtl/rtu_inverse_butterfly.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_lane_fetch.sv",
    "rtl/rtu_lane_issue.sv",
    "rtl/rtu_lane_pop.sv",
    "rtl/rtu_lane_record.sv",
    "rtl/rtu_lane_response.sv",
    "rtl/rtu_lane_slots.sv",
    "rtl/rtu_lane_sort.sv",
    "rtl/rtu_lane_stack.sv",
    "rtl/rtu_leaf_writer.sv",
    "rtl/rtu_node_setup.sv",
    "rtl/rtu_plane_unit.sv",
    "rtl/rtu_perf_counters.sv",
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
    "rtl/urmston_rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urmston_rtu_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=equal",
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
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "rtu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/urmston_rtu.tcl",
    "sdc": [
      "constraints/urmston_rtu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_box_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
