{
  "top": "cob_slice",
  "files": [
    "rtl/cob_pkg.sv",
    "rtl/cob_canon_leg_sort.sv",
    "rtl/cob_canon_price_divider.sv",
    "rtl/cob_canon_ratio_divisor.sv",
    "rtl/cob_canonicalizer.sv",
    "rtl/cob_clock_gate.sv",
    "rtl/cob_control.sv",
    "rtl/cob_control_port.sv",
    "rtl/cob_dir_ram.sv",
    "rtl/cob_directory.sv",
    "rtl/cob_engine_queue.sv",
    "rtl/cob_init_sweep.sv",
    "rtl/cob_input_stage.sv",
    "rtl/cob_level_engine.sv",
    "rtl/cob_level_ram.sv",
    "rtl/cob_pool_buffer.sv",
    "rtl/cob_pool_free.sv",
    "rtl/cob_pool_manager.sv",
    "rtl/cob_pool_patch.sv",
    "rtl/cob_pool_ram.sv",
    "rtl/cob_report_stage.sv",
    "rtl/cob_reset_sync.sv",
    "rtl/cob_row_search.sv",
    "rtl/cob_row_update.sv",
    "rtl/cob_sig_ram.sv",
    "rtl/cob_sync.sv",
    "rtl/cob_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "ctl_clk",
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
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cob_slice_tb",
    "files": [
      "tb/cob_tb_control_monitor.sv",
      "tb/cob_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=random2",
      "+test=cancel_only",
      "+test=pool_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cob_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cob_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_order",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
