{
  "top": "smu_top",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/smu_acc.sv",
    "rtl/smu_acc_port.sv",
    "rtl/smu_act_wr.sv",
    "rtl/smu_apb.sv",
    "rtl/smu_clock_gate.sv",
    "rtl/smu_cmd.sv",
    "rtl/smu_csr.sv",
    "rtl/smu_drain.sv",
    "rtl/smu_feed.sv",
    "rtl/smu_lane.sv",
    "rtl/smu_lane_compress.sv",
    "rtl/smu_lane_encode.sv",
    "rtl/smu_lane_reduce.sv",
    "rtl/smu_lane_sum.sv",
    "rtl/smu_loader.sv",
    "rtl/smu_res.sv",
    "rtl/smu_reset_sync.sv",
    "rtl/smu_scan.sv",
    "rtl/smu_sched.sv",
    "rtl/smu_sram_256x128.sv",
    "rtl/smu_sram_256x64.sv",
    "rtl/smu_sram_clock_gate.sv",
    "rtl/smu_sync2.sv",
    "rtl/smu_tile.sv",
    "rtl/smu_top.sv",
    "rtl/smu_wgt_wr.sv",
    "rtl/smu_wrf.sv",
    "rtl/smu_wrf_read.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "smu_tb",
    "files": [
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loading",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sparse",
      "+test=short",
      "+test=malformed",
      "+test=vectors",
      "+test=reset_compute",
      "+test=reset_apb",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "smu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "dense_step_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
