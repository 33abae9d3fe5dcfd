{
  "top": "smu_tile",
  "files": [
    "rtl/smu_pkg.sv",
    "rtl/smu_acc.sv",
    "rtl/smu_acc_port.sv",
    "rtl/smu_clock_gate.sv",
    "rtl/smu_lane.sv",
    "rtl/smu_lane_compress.sv",
    "rtl/smu_lane_encode.sv",
    "rtl/smu_lane_reduce.sv",
    "rtl/smu_lane_sum.sv",
    "rtl/smu_tile.sv",
    "rtl/smu_wrf.sv",
    "rtl/smu_wrf_read.sv"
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
    "top": "smu_tb",
    "files": [
      "rtl/smu_act_wr.sv",
      "rtl/smu_apb.sv",
      "rtl/smu_cmd.sv",
      "rtl/smu_csr.sv",
      "rtl/smu_drain.sv",
      "rtl/smu_feed.sv",
      "rtl/smu_loader.sv",
      "rtl/smu_res.sv",
      "rtl/smu_reset_sync.sv",
      "rtl/smu_scan.sv",
      "rtl/smu_sched.sv",
      "rtl/smu_sram_256x128.sv",
      "rtl/smu_sram_256x64.sv",
      "rtl/smu_sram_clock_gate.sv",
      "rtl/smu_sync2.sv",
      "rtl/smu_top.sv",
      "rtl/smu_wgt_wr.sv",
      "tb/smu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
