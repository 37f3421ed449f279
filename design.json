{
  "top": "jxbar",
  "files": [
    "rtl/jxbar_sram_2p.v",
    "rtl/jxbar_sram_1p.v",
    "rtl/jxbar_clock_gate.v",
    "rtl/jxbar_sync.v",
    "rtl/jxbar_reset_sync.v",
    "rtl/jxbar_ptp_register.v",
    "rtl/jxbar_xpoint.v",
    "rtl/jxbar_xpoint_status.v",
    "rtl/jxbar_ingress.v",
    "rtl/jxbar_egress.v",
    "rtl/jxbar_gate.v",
    "rtl/jxbar_regs.v",
    "rtl/jxbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "axi_aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jxbar_tb",
    "files": [
      "tb/jxbar_model.sv",
      "tb/jxbar_bench.sv",
      "tb/jxbar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=express +then=preempt_rules",
      "+test=gates +then=held_frame",
      "+test=lists +then=swaps",
      "+test=drops",
      "+test=core_reset +then=credit_restart",
      "+test=axi_reset +then=resets",
      "+test=pairs +then=stubs",
      "+test=ptp +then=window",
      "+test=lookahead +then=pieces",
      "+test=fits +then=reach"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jxbar_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jxbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
