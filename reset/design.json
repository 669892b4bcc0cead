{
  "top": "npa",
  "files": [
    "build/reset/rtl/npa_pkg.sv",
    "build/reset/rtl/npa_sync.sv",
    "build/reset/rtl/npa_reset_sync.sv",
    "build/reset/rtl/npa_clock_gate.sv",
    "build/reset/rtl/npa_sram_2p.sv",
    "build/reset/rtl/npa_hazard.sv",
    "build/reset/rtl/npa_merge.sv",
    "build/reset/rtl/npa_context_store.sv",
    "build/reset/rtl/npa_reciprocal.sv",
    "build/reset/rtl/npa_gradient.sv",
    "build/reset/rtl/npa_lattice.sv",
    "build/reset/rtl/npa_adapt_datapath.sv",
    "build/reset/rtl/npa_step_up.sv",
    "build/reset/rtl/npa_input_selector.sv",
    "build/reset/rtl/npa_apb_regs.sv",
    "build/reset/rtl/npa_core_ctrl.sv",
    "build/reset/rtl/npa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "npa_tb",
    "files": [
      "build/reset/tb/npa_model.sv",
      "build/reset/tb/npa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=hazards +seed=2 +period_ns=1.0",
      "+test=rw_sweep +seed=3 +period_ns=1.0",
      "+test=arithmetic +seed=4 +period_ns=1.0",
      "+test=registers +seed=5 +period_ns=1.0",
      "+test=commands +seed=6 +period_ns=1.0",
      "+test=core_reset +seed=7 +period_ns=1.0",
      "+test=apb_reset +seed=8 +period_ns=1.0",
      "+test=gaps +seed=9 +period_ns=1.0",
      "+test=soak +seed=10 +period_ns=1.0",
      "+test=test_mode +seed=11 +period_ns=1.0",
      "+test=review +seed=12 +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/reset/tb/npa_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/npa_1000_func.sdc"
    ]
  },
  "goal": {
    "figure": "adaptations_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
