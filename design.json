{
  "top": "cob_slice",
  "files": [
    "rtl/cob_pkg.sv",
    "rtl/cob_sync.sv",
    "rtl/cob_reset_sync.sv",
    "rtl/cob_clock_gate.sv",
    "rtl/cob_level_ram.sv",
    "rtl/cob_pool_ram.sv",
    "rtl/cob_dir_ram.sv",
    "rtl/cob_sig_ram.sv",
    "rtl/cob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "ctl_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cob_slice_tb",
    "files": ["tb/cob_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=fills",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=control",
      "+test=random1",
      "+test=random2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cob_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cob_slice.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_order", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
