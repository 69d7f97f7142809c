{
  "top": "zsu",
  "files": [
    "rtl/zsu_sync.sv",
    "rtl/zsu_reset_sync.sv",
    "rtl/zsu_clock_gate.sv",
    "rtl/zsu_sram_256x32.sv",
    "rtl/zsu_sram_256x16.sv",
    "rtl/zsu_plane_eval.sv",
    "rtl/zsu_depth_test.sv",
    "rtl/zsu_stencil_update.sv",
    "rtl/zsu_forward.sv",
    "rtl/zsu_lane.sv",
    "rtl/zsu_input_queue.sv",
    "rtl/zsu_control.sv",
    "rtl/zsu_tile_engine.sv",
    "rtl/zsu_regfile.sv",
    "rtl/zsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsu_tb",
    "files": [
      "tb/zsu_bench_pkg.sv",
      "tb/zsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=same_pair",
      "+test=tile_boundary",
      "+test=compression",
      "+test=odd_pixel",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=reset_min",
      "+test=empty_tile"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zsu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zsu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
