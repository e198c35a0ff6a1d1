{
  "top": "ces",
  "files": [
    "rtl/ces_pkg.sv",
    "rtl/ces_sync.sv",
    "rtl/ces_reset_sync.sv",
    "rtl/ces_clock_gate.sv",
    "rtl/ces_sram_512x64.sv",
    "rtl/ces_sram_256x32.sv",
    "rtl/ces_tsu.sv",
    "rtl/ces_prefix_adder.sv",
    "rtl/ces_pi.sv",
    "rtl/ces_nco.sv",
    "rtl/ces_rx_parse.sv",
    "rtl/ces_rx_reorder.sv",
    "rtl/ces_jbuf.sv",
    "rtl/ces_playout.sv",
    "rtl/ces_cfg.sv",
    "rtl/ces_pktz.sv",
    "rtl/ces_tx_build.sv",
    "rtl/ces.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "ref_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ces_tb",
    "files": [
      "tb/ces_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=burst",
      "+test=order",
      "+test=depth",
      "+test=txrate",
      "+test=timebase",
      "+test=config",
      "+test=murphi",
      "+test=receive",
      "+test=egress"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ces_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ces.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}