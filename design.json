{
  "top": "katabatic_qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/gain_correct.sv",
    "rtl/cordic_vector.sv",
    "rtl/cordic_rotate.sv",
    "rtl/givens_unit.sv",
    "rtl/op_sequencer.sv",
    "rtl/input_buffer.sv",
    "rtl/dispatch.sv",
    "rtl/result_bus.sv",
    "rtl/output_banks.sv",
    "rtl/output_reader.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/katabatic_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "katabatic_qrd_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/katabatic_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=directed +seed=3",
      "+test=registers +seed=4",
      "+test=reset_traffic +seed=5",
      "+test=reset_minimum +seed=6",
      "+test=reset_during_access",
      "+test=control_reset_request",
      "+test=idle",
      "+test=status_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subcarrier",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
