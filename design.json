{
  "top": "alewife_cmt",
  "files": [
    "rtl/cmt_pkg.sv",
    "rtl/alewife_cmt.sv",
    "rtl/cmt_bank_ram.sv",
    "rtl/cmt_broadcast.sv",
    "rtl/cmt_clock_gate.sv",
    "rtl/cmt_divider.sv",
    "rtl/cmt_fit_multiplier.sv",
    "rtl/cmt_fit_pass.sv",
    "rtl/cmt_fit_reader.sv",
    "rtl/cmt_fitter.sv",
    "rtl/cmt_hit_store.sv",
    "rtl/cmt_ingress.sv",
    "rtl/cmt_link_out.sv",
    "rtl/cmt_peak_queue.sv",
    "rtl/cmt_reset_sync.sv",
    "rtl/cmt_store_ram.sv",
    "rtl/cmt_sync.sv",
    "rtl/cmt_vote_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "link_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alewife_cmt_tb",
    "files": [
      "tb/alewife_cmt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=readback",
      "+test=ordering",
      "+test=scrub",
      "+test=burst",
      "+test=tracks",
      "+test=core_reset",
      "+test=link_reset",
      "+test=backpressure",
      "+test=reset_phase",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmt_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
