{
  "top": "prb_top",
  "files": [
    "rtl/prb_sram.sv",
    "rtl/prb_clock_gate.sv",
    "rtl/prb_sync.sv",
    "rtl/prb_store.sv",
    "rtl/prb_accumulate.sv",
    "rtl/prb_input.sv",
    "rtl/prb_descq.sv",
    "rtl/prb_cfg.sv",
    "rtl/prb_interpolate.sv",
    "rtl/prb_result.sv",
    "rtl/prb_channel.sv",
    "rtl/prb_pipe.sv",
    "rtl/prb_reset.sv",
    "rtl/prb_regs.sv",
    "rtl/prb_desc_route.sv",
    "rtl/prb_pack.sv",
    "rtl/prb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prb_top_tb",
    "files": [
      "model/prb_model_pkg.sv",
      "tb/prb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=descriptors",
      "+test=traffic_reset",
      "+test=features",
      "+test=power_up +verilator+rand+reset+1",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prb_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "prb_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prb_top/config.mk",
    "sdc": [
      "constraints/prb_top.sdc"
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
