{
  "top": "naxos_gemv",
  "files": [
    "rtl/naxos_sync.sv",
    "rtl/naxos_reset_sync.sv",
    "rtl/naxos_clock_gate.sv",
    "rtl/naxos_sram_64x256.sv",
    "rtl/naxos_sram_64x21.sv",
    "rtl/naxos_sram_256x128.sv",
    "rtl/naxos_fp32_add.sv",
    "rtl/naxos_lane.sv",
    "rtl/naxos_block_scale.sv",
    "rtl/naxos_row_accum.sv",
    "rtl/naxos_ingress.sv",
    "rtl/naxos_act_loader.sv",
    "rtl/naxos_tile_seq.sv",
    "rtl/naxos_merge_buf.sv",
    "rtl/naxos_scoreboard.sv",
    "rtl/naxos_reducer.sv",
    "rtl/naxos_apb_regs.sv",
    "rtl/naxos_gemv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "naxos_gemv_tb",
    "files": [
      "model/naxos_ref_pkg.sv",
      "tb/naxos_gemv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=backpressure",
      "+test=special",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_reset",
      "+test=back_to_back",
      "+test=window",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/naxos_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/naxos_gemv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
