{
  "top": "namaka_sds",
  "files": [
    "build/eco1/src/rtl/sds_pkg.sv",
    "build/eco1/src/rtl/sds_clkrst.sv",
    "build/eco1/src/rtl/sds_clkmux.sv",
    "build/eco1/src/rtl/sds_clkbuf.sv",
    "build/eco1/src/rtl/sds_clkgate.sv",
    "build/eco1/src/rtl/sds_sync2.sv",
    "build/eco1/src/rtl/sds_ahb.sv",
    "build/eco1/src/rtl/sds_regs.sv",
    "build/eco1/src/rtl/sds_failcnt.sv",
    "build/eco1/src/rtl/sds_sram_512x64.sv",
    "build/eco1/src/rtl/sds_bank.sv",
    "build/eco1/src/rtl/sds_fill.sv",
    "build/eco1/src/rtl/sds_xbar.sv",
    "build/eco1/src/rtl/sds_sched.sv",
    "build/eco1/src/rtl/sds_pin_stim.sv",
    "build/eco1/src/rtl/sds_pin_resp.sv",
    "build/eco1/src/rtl/sds_group.sv",
    "build/eco1/src/rtl/namaka_sds.sv"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "namaka_sds_tb",
    "files": [
      "build/eco1/src/tb/sds_model.sv",
      "build/eco1/src/tb/namaka_sds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=chains,fill_order",
      "+test=fails,fail_status,fail_clear",
      "+test=underrun",
      "+test=reset_fills",
      "+test=core_reset,status_core_reset,scan_reset",
      "+test=fabric_reset,status_fabric_reset",
      "+test=coincidence,status_coincidence",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/sds_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
