{
  "top": "beaumaris_vtx",
  "files": [
    "rtl/bvtx_clock_gate.sv",
    "rtl/bvtx_sync.sv",
    "rtl/bvtx_reset_sync.sv",
    "rtl/bvtx_test_clock_mux.sv",
    "rtl/bvtx_map_sram.sv",
    "rtl/bvtx_map_buffer.sv",
    "rtl/bvtx_hit_ingest.sv",
    "rtl/bvtx_cone_engine.sv",
    "rtl/bvtx_seed_buffer.sv",
    "rtl/bvtx_recenter.sv",
    "rtl/bvtx_event_control.sv",
    "rtl/bvtx_cluster_decision.sv",
    "rtl/bvtx_config_cdc.sv",
    "rtl/bvtx_apb_regs.sv",
    "rtl/beaumaris_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "beaumaris_vtx_tb",
    "files": [
      "tb/beaumaris_vtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contract",
      "+test=boundary",
      "+test=map_edges",
      "+test=settings",
      "+test=overrun",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=test_mode",
      "+test=faults",
      "+test=resync",
      "+test=staging"
    ],
    "defines": {
      "BVTX_CASES": "\"tests/cases/revb/\""
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/bvtx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/beaumaris_vtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "BVTX_LAYERS": "6",
    "BVTX_REVISION_B": "1"
  }
}
