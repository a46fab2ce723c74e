{
  "top": "tbu",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_bufctl.sv",
    "rtl/slice_bufsub.sv",
    "rtl/slice_qlane.sv",
    "rtl/slice_cost.sv",
    "rtl/slice_decide.sv",
    "rtl/slice_writeback.sv",
    "rtl/slice_tsr_rlc.sv",
    "rtl/tbu_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/tbu_skid.sv",
    "rtl/tbu_ingress.sv",
    "rtl/tbu_fs_exchange.sv",
    "rtl/tbu_rfr_rlc.sv",
    "rtl/tbu_out_merge.sv",
    "rtl/tbu_regs.sv",
    "rtl/tbu_ahb_bridge.sv",
    "rtl/tbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tbu_tb",
    "files": [
      "tb/tbu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure,unequal_bands",
      "+test=latency_jump",
      "+test=all_temporal",
      "+test=one_tile",
      "+test=param_switch,set_free_skew,fs_wr_last,param_update_skew,param_update_short,framing_lock,param_update_reset",
      "+test=core_reset",
      "+test=fetch_reset",
      "+test=reset_crossing",
      "+test=hreset",
      "+test=malformed",
      "+test=fs_toggle,fs_write_hold,fs_port_reset,fs_read_reset,fs_reset_storm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "tbu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu/config.mk",
    "sdc": [
      "constraints/tbu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coef_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
