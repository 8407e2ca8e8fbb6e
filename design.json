{
  "top": "nsv",
  "files": [
    "rtl/nsv_pkg.sv",
    "rtl/nsv.sv",
    "rtl/nsv_bank_ram.sv",
    "rtl/nsv_clock_gate.sv",
    "rtl/nsv_event.sv",
    "rtl/nsv_fadd.sv",
    "rtl/nsv_fma.sv",
    "rtl/nsv_lane.sv",
    "rtl/nsv_load.sv",
    "rtl/nsv_reciprocal.sv",
    "rtl/nsv_ring.sv",
    "rtl/nsv_schedule_ram.sv",
    "rtl/nsv_sequencer.sv",
    "rtl/nsv_stream_in.sv",
    "rtl/nsv_stream_out.sv",
    "rtl/nsv_sync.sv",
    "rtl/nsv_table_ram.sv",
    "rtl/nsv_vector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nsv_tb",
    "files": [
      "tb/nsv_tb.sv",
      "tb/macros/*.sv",
      "tb/cells/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rectifier",
      "+test=folds",
      "+test=overrun",
      "+test=patterns",
      "+test=backpressure",
      "+test=load",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=arith"
    ]
  },
  "spec": "doc/engine.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/nsv_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
