{
  "top": "gcal",
  "files": [
    "build/gcal_r101/src/rtl/gcal_pkg.sv",
    "build/gcal_r101/src/rtl/gcal_sram_256x128.sv",
    "build/gcal_r101/src/rtl/gcal_sram_64x256.sv",
    "build/gcal_r101/src/rtl/gcal_sram_128x64.sv",
    "build/gcal_r101/src/rtl/gcal_clkgate.sv",
    "build/gcal_r101/src/rtl/gcal_sync.sv",
    "build/gcal_r101/src/rtl/gcal_reset_sync.sv",
    "build/gcal_r101/src/rtl/gcal_gray_count.sv",
    "build/gcal_r101/src/rtl/gcal_regs.sv",
    "build/gcal_r101/src/rtl/gcal_prefix_add.sv",
    "build/gcal_r101/src/rtl/gcal_csa_tree.sv",
    "build/gcal_r101/src/rtl/gcal_booth_mul.sv",
    "build/gcal_r101/src/rtl/gcal_lane.sv",
    "build/gcal_r101/src/rtl/gcal_recip.sv",
    "build/gcal_r101/src/rtl/gcal_update.sv",
    "build/gcal_r101/src/rtl/gcal_load.sv",
    "build/gcal_r101/src/rtl/gcal_visbuf.sv",
    "build/gcal_r101/src/rtl/gcal_bcast.sv",
    "build/gcal_r101/src/rtl/gcal_seq.sv",
    "build/gcal_r101/src/rtl/gcal_result.sv",
    "build/gcal_r101/src/rtl/gcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcal_tb",
    "files": [
      "build/gcal_r101/src/tb/gcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=regs",
      "+test=errors",
      "+test=drain",
      "+test=limits",
      "+test=halves",
      "+test=odd",
      "+test=iteration",
      "+test=ratio"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gcal_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gcal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy-Efficient Approximate Least Squares Accelerator, section 3.1"
    ]
  }
}
