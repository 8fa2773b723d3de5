{
  "top": "srch_top",
  "files": [
    "build/srch_top_eco/src/rtl/clock_gate.sv",
    "build/srch_top_eco/src/rtl/sram_64x256.sv",
    "build/srch_top_eco/src/rtl/sram_256x64.sv",
    "build/srch_top_eco/src/rtl/slice_ctrl.sv",
    "build/srch_top_eco/src/rtl/slice_derot.sv",
    "build/srch_top_eco/src/rtl/slice_window.sv",
    "build/srch_top_eco/src/rtl/slice_replica.sv",
    "build/srch_top_eco/src/rtl/slice_align.sv",
    "build/srch_top_eco/src/rtl/slice_lanes.sv",
    "build/srch_top_eco/src/rtl/slice_power.sv",
    "build/srch_top_eco/src/rtl/slice_accum.sv",
    "build/srch_top_eco/src/rtl/slice_mean.sv",
    "build/srch_top_eco/src/rtl/slice_detect.sv",
    "build/srch_top_eco/src/rtl/srch_slice.sv",
    "build/srch_top_eco/src/rtl/sync_cell.sv",
    "build/srch_top_eco/src/rtl/reset_sync.sv",
    "build/srch_top_eco/src/rtl/top_ingress.sv",
    "build/srch_top_eco/src/rtl/top_seq.sv",
    "build/srch_top_eco/src/rtl/top_ctl_cdc.sv",
    "build/srch_top_eco/src/rtl/top_regs.sv",
    "build/srch_top_eco/src/rtl/top_links.sv",
    "build/srch_top_eco/src/rtl/top_norm.sv",
    "build/srch_top_eco/src/rtl/top_rank.sv",
    "build/srch_top_eco/src/rtl/top_cand.sv",
    "build/srch_top_eco/src/rtl/srch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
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
      "build/srch_top_eco/src/tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/srch_top_eco/src/tests/cases"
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
