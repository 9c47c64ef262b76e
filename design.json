{
  "top": "lsc",
  "files": [
    "rtl/lsc_pkg.sv",
    "rtl/lsc_sync.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_ram.sv",
    "rtl/lsc_packer.sv",
    "rtl/lsc_ring.sv",
    "rtl/lsc_sig.sv",
    "rtl/lsc_compare.sv",
    "rtl/lsc_log.sv",
    "rtl/lsc_replay.sv",
    "rtl/lsc_cdc.sv",
    "rtl/lsc_apb.sv",
    "rtl/lsc_ft.sv",
    "rtl/lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsc_tb",
    "files": [
      "tb/lsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=skew",
      "+test=overrun",
      "+test=overrun1",
      "+test=config",
      "+test=replay",
      "+test=random",
      "+test=registers",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lsc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
