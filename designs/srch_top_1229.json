{
  "top": "srch_top",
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
    "rtl/srch_slice.sv",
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
    "rtl/srch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_tb",
    "files": [
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeram7_64x256",
    "srch_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srch_top/config.mk",
    "sdc": [
      "constraints/srch_top.sdc"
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
