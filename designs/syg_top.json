{
  "top": "syg_top",
  "files": [
    "rtl/common/syg_clock_gate.sv",
    "rtl/common/syg_clock_mux.sv",
    "rtl/common/syg_march_rf.sv",
    "rtl/common/syg_march_sp.sv",
    "rtl/common/syg_reset_sync.sv",
    "rtl/common/syg_sram_128x64.sv",
    "rtl/common/syg_sram_256x128.sv",
    "rtl/common/syg_sync.sv",
    "rtl/bank/syg_bank.sv",
    "rtl/bank/syg_bank_choose.sv",
    "rtl/bank/syg_bank_lane.sv",
    "rtl/bank/syg_bank_match.sv",
    "rtl/bank/syg_bank_pipe.sv",
    "rtl/bank/syg_bank_queue.sv",
    "rtl/bank/syg_bank_sweep.sv",
    "rtl/top/syg_bank_link.sv",
    "rtl/top/syg_classify.sv",
    "rtl/top/syg_desc_buffer.sv",
    "rtl/top/syg_fifo.sv",
    "rtl/top/syg_ingress.sv",
    "rtl/top/syg_mbist_ctrl.sv",
    "rtl/top/syg_mbist_seq.sv",
    "rtl/top/syg_regs.sv",
    "rtl/top/syg_regs_axi.sv",
    "rtl/top/syg_siphash.sv",
    "rtl/top/syg_synack.sv",
    "rtl/top/syg_tap.sv",
    "rtl/top/syg_toeplitz.sv",
    "rtl/top/syg_top.sv",
    "rtl/top/syg_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "syg_top_tb",
    "files": [
      "tb/syg_ref_pkg.sv",
      "tb/syg_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_source",
      "+test=latency",
      "+test=cookie +then=rst_prev",
      "+test=enable",
      "+test=victim",
      "+test=age_wrap",
      "+test=backpressure",
      "+test=registers",
      "+test=tap",
      "+test=resets",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/syg_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "syg_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_syg_top.tcl",
    "sdc": [
      "constraints/syg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
