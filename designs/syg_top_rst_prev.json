{
  "top": "syg_top",
  "files": [
    "build/eco_rst_prev/design/rtl/common/syg_clock_gate.sv",
    "build/eco_rst_prev/design/rtl/common/syg_clock_mux.sv",
    "build/eco_rst_prev/design/rtl/common/syg_march_rf.sv",
    "build/eco_rst_prev/design/rtl/common/syg_march_sp.sv",
    "build/eco_rst_prev/design/rtl/common/syg_reset_sync.sv",
    "build/eco_rst_prev/design/rtl/common/syg_sram_128x64.sv",
    "build/eco_rst_prev/design/rtl/common/syg_sram_256x128.sv",
    "build/eco_rst_prev/design/rtl/common/syg_sync.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_choose.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_lane.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_match.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_pipe.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_queue.sv",
    "build/eco_rst_prev/design/rtl/bank/syg_bank_sweep.sv",
    "build/eco_rst_prev/design/rtl/top/syg_bank_link.sv",
    "build/eco_rst_prev/design/rtl/top/syg_classify.sv",
    "build/eco_rst_prev/design/rtl/top/syg_desc_buffer.sv",
    "build/eco_rst_prev/design/rtl/top/syg_fifo.sv",
    "build/eco_rst_prev/design/rtl/top/syg_ingress.sv",
    "build/eco_rst_prev/design/rtl/top/syg_mbist_ctrl.sv",
    "build/eco_rst_prev/design/rtl/top/syg_mbist_seq.sv",
    "build/eco_rst_prev/design/rtl/top/syg_regs.sv",
    "build/eco_rst_prev/design/rtl/top/syg_regs_axi.sv",
    "build/eco_rst_prev/design/rtl/top/syg_siphash.sv",
    "build/eco_rst_prev/design/rtl/top/syg_synack.sv",
    "build/eco_rst_prev/design/rtl/top/syg_tap.sv",
    "build/eco_rst_prev/design/rtl/top/syg_toeplitz.sv",
    "build/eco_rst_prev/design/rtl/top/syg_top.sv",
    "build/eco_rst_prev/design/rtl/top/syg_xbar.sv"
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
      "build/eco_rst_prev/bench/tb/syg_ref_pkg.sv",
      "build/eco_rst_prev/bench/tb/syg_top_tb.sv"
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
  "model": "build/eco_rst_prev/bench/tb/syg_ref_pkg.sv",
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
