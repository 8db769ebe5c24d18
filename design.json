{
  "top": "occlusion_filler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/window_bank.sv",
    "rtl/buffer_ram.sv",
    "rtl/row_control.sv",
    "rtl/vector_window.sv",
    "rtl/block_search.sv",
    "rtl/candidate_queue.sv",
    "rtl/patch_request.sv",
    "rtl/patch_buffer.sv",
    "rtl/verify_lane.sv",
    "rtl/sad_accumulator.sv",
    "rtl/verdict_stage.sv",
    "rtl/fill_decision.sv",
    "rtl/vector_output.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/occlusion_filler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "occlusion_filler_tb",
    "files": [
      "tb/case_data.sv",
      "tb/fetch_model.sv",
      "tb/ring_master.sv",
      "tb/occlusion_filler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=frame_boundary",
      "+test=overrun",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_long",
      "+test=fallback",
      "+test=worst_row",
      "+test=budget",
      "+test=row_stall",
      "+test=random_mix"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/occlusion_filler_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/occlusion_filler.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": 9.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
