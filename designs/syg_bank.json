{
  "top": "syg_bank",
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
    "rtl/bank/syg_bank_sweep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "syg_bank_tb",
    "files": [
      "tb/syg_bank_ref_pkg.sv",
      "tb/syg_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=insert_insert",
      "+test=insert_lookup",
      "+test=sweep_insert",
      "+test=flood",
      "+test=flood_now",
      "+test=clear",
      "+test=bist",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=lifetime_raise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/syg_bank_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_syg_bank.tcl",
    "sdc": [
      "constraints/syg_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
