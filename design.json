{
  "top": "namaka_sds",
  "files": [
    "rtl/sds_pkg.sv",
    "rtl/sds_clkrst.sv",
    "rtl/sds_clkmux.sv",
    "rtl/sds_clkbuf.sv",
    "rtl/sds_clkgate.sv",
    "rtl/sds_sync2.sv",
    "rtl/sds_ahb.sv",
    "rtl/sds_regs_word.sv",
    "rtl/sds_regs.sv",
    "rtl/sds_failcnt.sv",
    "rtl/sds_sram_512x64.sv",
    "rtl/sds_bank.sv",
    "rtl/sds_fill.sv",
    "rtl/sds_xbar.sv",
    "rtl/sds_sched.sv",
    "rtl/sds_pin_stim.sv",
    "rtl/sds_pin_resp.sv",
    "rtl/sds_group.sv",
    "rtl/namaka_sds.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "namaka_sds_tb",
    "files": ["tb/sds_model.sv", "tb/namaka_sds_tb.sv"],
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
  "model": "tb/sds_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
