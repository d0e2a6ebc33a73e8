{
  "top": "sneffels_odp",
  "files": [
    "rtl/sneffels_odp_pkg.sv",
    "rtl/odp_clock_gate.sv",
    "rtl/odp_reset_sync.sv",
    "rtl/odp_reset_bridge.sv",
    "rtl/odp_sync_bit.sv",
    "rtl/odp_sram_256x128.sv",
    "rtl/odp_regfile_128x64.sv",
    "rtl/odp_regfile_64x64.sv",
    "rtl/odp_csr.sv",
    "rtl/odp_intake.sv",
    "rtl/odp_pipeline.sv",
    "rtl/odp_cache_way.sv",
    "rtl/odp_cache.sv",
    "rtl/odp_order.sv",
    "rtl/odp_stream.sv",
    "rtl/odp_tracker.sv",
    "rtl/odp_replay.sv",
    "rtl/odp_invalidate.sv",
    "rtl/sneffels_odp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeregfile_128x64.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/odp_reference_model.sv",
      "tb/odp_hub_model.sv",
      "tb/sneffels_odp_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=resources_full",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=registers",
      "+test=review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/odp_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
