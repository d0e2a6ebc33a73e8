{
  "top": "sneffels_odp",
  "files": [
    "build/f0/src/rtl/sneffels_odp_pkg.sv",
    "build/f0/src/rtl/odp_clock_gate.sv",
    "build/f0/src/rtl/odp_reset_sync.sv",
    "build/f0/src/rtl/odp_reset_bridge.sv",
    "build/f0/src/rtl/odp_sync_bit.sv",
    "build/f0/src/rtl/odp_sram_256x128.sv",
    "build/f0/src/rtl/odp_regfile_128x64.sv",
    "build/f0/src/rtl/odp_regfile_64x64.sv",
    "build/f0/src/rtl/odp_csr.sv",
    "build/f0/src/rtl/odp_intake.sv",
    "build/f0/src/rtl/odp_pipeline.sv",
    "build/f0/src/rtl/odp_cache_way.sv",
    "build/f0/src/rtl/odp_cache.sv",
    "build/f0/src/rtl/odp_order.sv",
    "build/f0/src/rtl/odp_stream.sv",
    "build/f0/src/rtl/odp_tracker.sv",
    "build/f0/src/rtl/odp_replay.sv",
    "build/f0/src/rtl/odp_invalidate.sv",
    "build/f0/src/rtl/sneffels_odp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.832,
      "target_ns": 0.832
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sneffels_odp_tb",
    "files": [
      "build/f0/src/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/f0/src/macros/fakeram_256x128.sv",
      "build/f0/src/macros/fakeregfile_128x64.sv",
      "build/f0/src/macros/fakeregfile_64x64.sv",
      "build/f0/src/tb/odp_reference_model.sv",
      "build/f0/src/tb/odp_hub_model.sv",
      "build/f0/src/tb/sneffels_odp_tb.sv"
    ],
    "inc": [
      "build/f0/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=prefetch",
      "+test=fault_replay",
      "+test=order",
      "+test=invalidate",
      "+test=protocol_errors",
      "+test=resources_full,f0_fairness",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=registers,replay_hold,f0_csr_skew",
      "+test=review_cases,f0_replay_rewind,f0_stray_response,f0_stride_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/f0/src/tb/odp_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/f0/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
