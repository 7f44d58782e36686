{
  "top": "cob_slice",
  "files": [
    "build/eco/src/rtl/cob_pkg.sv",
    "build/eco/src/rtl/cob_canon_leg_sort.sv",
    "build/eco/src/rtl/cob_canon_price_divider.sv",
    "build/eco/src/rtl/cob_canon_ratio_divisor.sv",
    "build/eco/src/rtl/cob_canonicalizer.sv",
    "build/eco/src/rtl/cob_clock_gate.sv",
    "build/eco/src/rtl/cob_control.sv",
    "build/eco/src/rtl/cob_control_port.sv",
    "build/eco/src/rtl/cob_dir_ram.sv",
    "build/eco/src/rtl/cob_directory.sv",
    "build/eco/src/rtl/cob_engine_queue.sv",
    "build/eco/src/rtl/cob_init_sweep.sv",
    "build/eco/src/rtl/cob_input_stage.sv",
    "build/eco/src/rtl/cob_level_engine.sv",
    "build/eco/src/rtl/cob_level_ram.sv",
    "build/eco/src/rtl/cob_pool_buffer.sv",
    "build/eco/src/rtl/cob_pool_free.sv",
    "build/eco/src/rtl/cob_pool_manager.sv",
    "build/eco/src/rtl/cob_pool_patch.sv",
    "build/eco/src/rtl/cob_pool_ram.sv",
    "build/eco/src/rtl/cob_report_stage.sv",
    "build/eco/src/rtl/cob_reset_sync.sv",
    "build/eco/src/rtl/cob_row_search.sv",
    "build/eco/src/rtl/cob_row_update.sv",
    "build/eco/src/rtl/cob_sig_ram.sv",
    "build/eco/src/rtl/cob_sync.sv",
    "build/eco/src/rtl/cob_slice.sv"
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
      "build/eco/src/tb/cob_tb_control_monitor.sv",
      "build/eco/src/tb/cob_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=directed +cases=build/eco/src/tests/cases",
      "+test=fills +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=ctl_reset +cases=build/eco/src/tests/cases",
      "+test=control +cases=build/eco/src/tests/cases",
      "+test=random1 +cases=build/eco/src/tests/cases",
      "+test=random2 +cases=build/eco/src/tests/cases",
      "+test=cancel_only +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/cob_model.py",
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
