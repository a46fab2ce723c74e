{
  "top": "tbu_slice",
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
    "rtl/tbu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbu_slice_tb",
    "files": [
      "tb/tbu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu_slice/config.mk",
    "sdc": [
      "constraints/tbu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_refresh_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
