{
  "top": "erb",
  "files": [
    "rtl/erb_pkg.sv",
    "rtl/erb_clock_gate.sv",
    "rtl/erb_sync.sv",
    "rtl/erb_reset_sync.sv",
    "rtl/erb_sram_2p.sv",
    "rtl/erb_bank_write.sv",
    "rtl/erb_bank_read.sv",
    "rtl/erb_bank_link.sv",
    "rtl/erb_bank_free.sv",
    "rtl/erb_bank.sv",
    "rtl/erb_rx.sv",
    "rtl/erb_alloc.sv",
    "rtl/erb_xbar.sv",
    "rtl/erb_append_copy.sv",
    "rtl/erb_append.sv",
    "rtl/erb_cq.sv",
    "rtl/erb_walker.sv",
    "rtl/erb_egress.sv",
    "rtl/erb_apb.sv",
    "rtl/erb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "erb_tb",
    "files": [
      "tb/erb_model.sv",
      "tb/erb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random_ready",
      "+test=errors,free_list",
      "+test=timeout",
      "+test=ring_full",
      "+test=two_links",
      "+test=core_reset",
      "+test=apb_reset,registers",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=credit_limit",
      "+test=mixed +seed=7",
      "+test=spare_rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/erb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "erb_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/erb/setup.tcl",
    "sdc": [
      "constraints/erb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
