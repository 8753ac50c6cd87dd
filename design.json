{
  "top": "btbpf",
  "files": [
    "rtl/btbpf_sync.v",
    "rtl/btbpf_reset_sync.v",
    "rtl/btbpf_clock_gate.v",
    "rtl/btbpf_sram_history.v",
    "rtl/btbpf_sram_index.v",
    "rtl/btbpf_apb.v",
    "rtl/btbpf_counters.v",
    "rtl/btbpf_recorder.v",
    "rtl/btbpf_region_log.v",
    "rtl/btbpf_index.v",
    "rtl/btbpf_order.v",
    "rtl/btbpf_history.v",
    "rtl/btbpf_engine_control.v",
    "rtl/btbpf_engine.v",
    "rtl/btbpf_fill_lane.v",
    "rtl/btbpf_fill_arb.v",
    "rtl/btbpf.v"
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
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btbpf_tb",
    "files": [
      "model/btbpf_model.sv",
      "tb/btbpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=resets",
      "+test=backpressure",
      "+test=apb",
      "+test=crossings",
      "+test=hazards",
      "+test=duplicate_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/btbpf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/btbpf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Temporal Instruction Fetch Streaming (Ferdman et al., MICRO 2008), sections 5.1 and 5.2"
    ]
  }
}
