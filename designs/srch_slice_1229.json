{
  "top": "srch_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_derot.sv",
    "rtl/slice_window.sv",
    "rtl/slice_replica.sv",
    "rtl/slice_align.sv",
    "rtl/slice_lanes.sv",
    "rtl/slice_power.sv",
    "rtl/slice_accum.sv",
    "rtl/slice_mean.sv",
    "rtl/slice_detect.sv",
    "rtl/srch_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srch_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/top_ingress.sv",
      "rtl/top_seq.sv",
      "rtl/top_ctl_cdc.sv",
      "rtl/top_regs.sv",
      "rtl/top_links.sv",
      "rtl/top_norm.sv",
      "rtl/top_rank.sv",
      "rtl/top_cand.sv",
      "rtl/srch_top.sv",
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=test_mode",
      "+test=backpressure",
      "+test=zero_input",
      "+test=limits",
      "+test=last_peak",
      "+test=ties",
      "+test=freq_rule",
      "+test=long_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srch_slice/config.mk",
    "sdc": [
      "constraints/srch_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
