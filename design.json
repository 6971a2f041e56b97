{
  "top": "uvite_ctc",
  "files": [
    "rtl/ctc_cell_sync.sv",
    "rtl/ctc_cell_rstsync.sv",
    "rtl/ctc_cell_icg.sv",
    "rtl/ctc_cell_clkmux.sv",
    "rtl/ctc_sram_2p.sv",
    "rtl/ctc_clock.sv",
    "rtl/ctc_reset.sv",
    "rtl/ctc_ahb.sv",
    "rtl/ctc_ingress.sv",
    "rtl/ctc_wbuf.sv",
    "rtl/ctc_addrgen.sv",
    "rtl/ctc_sched.sv",
    "rtl/ctc_phy_if.sv",
    "rtl/ctc_rbuf.sv",
    "rtl/ctc_egress.sv",
    "rtl/uvite_ctc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uvite_ctc_tb",
    "files": [
      "tb/uvite_ctc_tb_pkg.sv",
      "tb/sdram_model.sv",
      "tb/ahb_master.sv",
      "tb/west_source.sv",
      "tb/east_sink.sv",
      "tb/scoreboard.sv",
      "tb/uvite_ctc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exit",
      "+test=regs",
      "+test=reset_alone",
      "+test=reset_handoff",
      "+test=reset_all",
      "+test=edac",
      "+test=review",
      "+test=cases_1",
      "+test=cases_2",
      "+test=model_cases",
      "+test=deep_queues"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ctc_ref.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
