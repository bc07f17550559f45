{
  "top": "tdmr_det",
  "files": [
    "rtl/tdmr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/smp_split.sv",
    "rtl/bm_unit.sv",
    "rtl/ecs.sv",
    "rtl/traceback.sv",
    "rtl/coef_load.sv",
    "rtl/ring_node.sv",
    "rtl/tdmr_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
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
    "top": "tdmr_tb",
    "files": [
      "model/tdmr_ref.sv",
      "tb/tdmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps +seed=1",
      "+test=framing,tags",
      "+test=ring",
      "+test=zone",
      "+test=det_reset,ring_reset,both_resets",
      "+test=llr_cases",
      "+test=backpressure +seed=3",
      "+test=zone_pending",
      "+test=zone_reset",
      "+test=llr_tracks,llr_events"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdmr_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdmr_det/setup.tcl",
    "sdc": [
      "constraints/tdmr_det_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": 1750
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
