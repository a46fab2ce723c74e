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
    "data": [
      "tests/cases/slice_basic_0",
      "tests/cases/slice_all_temporal_3",
      "tests/cases/slice_unequal_bands_3"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=basic +band=0 +seed=1",
      "+case=all_temporal +band=3 +seed=2",
      "+case=unequal_bands +band=3 +seed=3",
      "+test=one_tile +position=3 +seed=4",
      "+test=random +latency=8 +position=0 +seed=5",
      "+test=random +latency=64 +position=1 +seed=6",
      "+test=backpressure +latency=jump +position=2 +seed=7",
      "+test=malformed +position=1 +seed=8",
      "+test=reset_mid +latency=64 +position=0 +seed=9",
      "+test=reset_min +position=2 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=unequal_bands +seed=11",
      "+test=all_temporal +position=2 +seed=12"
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
