{
  "top": "gcal_pair",
  "files": [
    "rtl2/gcal_pkg.sv",
    "rtl2/gcal_sram_256x128.sv",
    "rtl2/gcal_sram_64x256.sv",
    "rtl2/gcal_sram_128x64.sv",
    "rtl2/gcal_clkgate.sv",
    "rtl2/gcal_sync.sv",
    "rtl2/gcal_reset_sync.sv",
    "rtl2/gcal_gray_count.sv",
    "rtl2/gcal_regs.sv",
    "rtl2/gcal_prefix_add.sv",
    "rtl2/gcal_csa_tree.sv",
    "rtl2/gcal_booth_mul.sv",
    "rtl2/gcal_lane.sv",
    "rtl2/gcal_recip.sv",
    "rtl2/gcal_update.sv",
    "rtl2/gcal_load.sv",
    "rtl2/gcal_visbuf.sv",
    "rtl2/gcal_bcast.sv",
    "rtl2/gcal_seq.sv",
    "rtl2/gcal_result.sv",
    "rtl2/gcal.sv",
    "rtl2/gcal_pair.sv"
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
    "top": "gcal_pair_tb",
    "files": [
      "build/gcal_eco2/src/tb/gcal_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gcal_model.py",
  "macros": [
    "gcal",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gcal_pair_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy-Efficient Approximate Least Squares Accelerator, section 3.1"
    ]
  }
}
