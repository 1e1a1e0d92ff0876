{
  "top": "xpic",
  "files": [
    "rtl/xpic_pkg.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_cdc_handshake.sv",
    "rtl/xpic_ahb_regs.sv",
    "rtl/xpic_sf_tracker.sv",
    "rtl/xpic_corr.sv",
    "rtl/xpic_recip_table.sv",
    "rtl/xpic_recip.sv",
    "rtl/xpic_matinv.sv",
    "rtl/xpic_sram_256x48.sv",
    "rtl/xpic_dbuf.sv",
    "rtl/xpic_interp.sv",
    "rtl/xpic_apply.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "hclk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "xpic_tb",
    "files": ["tb/xpic_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1",
      "+test=grid",
      "+test=resets +hclk_ns=12.47",
      "+test=handshake +hclk_ns=12.47",
      "+test=ahb",
      "+test=commit",
      "+test=drain",
      "+test=floor",
      "+test=arith",
      "+test=testmode",
      "+test=longperiod"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xpic_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["sdc/xpic_func.sdc"]},
  "goal": {"figure": "bench_msym_per_s", "claimed": 640.0},
  "lineage": {"kind": "own", "documents": []}
}
