{
  "top": "prb_channel",
  "files": [
    "rtl/prb_sram.sv",
    "rtl/prb_clock_gate.sv",
    "rtl/prb_store.sv",
    "rtl/prb_accumulate.sv",
    "rtl/prb_input.sv",
    "rtl/prb_descq.sv",
    "rtl/prb_cfg.sv",
    "rtl/prb_interpolate.sv",
    "rtl/prb_result.sv",
    "rtl/prb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prb_channel_tb",
    "files": [
      "model/prb_model_pkg.sv",
      "tb/prb_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=random +seed=1 +seeds=2",
      "+test=forwarding",
      "+test=banks",
      "+test=descriptors",
      "+test=registers",
      "+test=stalls",
      "+test=reset",
      "+test=edges",
      "+test=framing",
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prb_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prb_channel/config.mk",
    "sdc": [
      "constraints/prb_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
