{
  "top": "naxos_gemv",
  "files": [
    "build/v31/src/rtl/naxos_sync.sv",
    "build/v31/src/rtl/naxos_reset_sync.sv",
    "build/v31/src/rtl/naxos_clock_gate.sv",
    "build/v31/src/rtl/naxos_sram_64x256.sv",
    "build/v31/src/rtl/naxos_sram_64x21.sv",
    "build/v31/src/rtl/naxos_sram_256x128.sv",
    "build/v31/src/rtl/naxos_fp32_add.sv",
    "build/v31/src/rtl/naxos_lane.sv",
    "build/v31/src/rtl/naxos_block_scale.sv",
    "build/v31/src/rtl/naxos_row_accum.sv",
    "build/v31/src/rtl/naxos_ingress.sv",
    "build/v31/src/rtl/naxos_act_loader.sv",
    "build/v31/src/rtl/naxos_tile_seq.sv",
    "build/v31/src/rtl/naxos_merge_buf.sv",
    "build/v31/src/rtl/naxos_scoreboard.sv",
    "build/v31/src/rtl/naxos_reducer.sv",
    "build/v31/src/rtl/naxos_apb_regs.sv",
    "build/v31/src/rtl/naxos_gemv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/v31/src/model/naxos_ref_pkg.sv",
      "build/v31/src/tb/naxos_gemv_tb.sv"
    ],
    "inc": [
      "build/v31/src/tb"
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
  "model": "build/v31/src/model/naxos_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/v31/config.mk",
    "sdc": [
      "constraints/naxos_gemv_v3_func.sdc"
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
