{
  "top": "fte_stream",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/stream/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fte_top_tb",
    "files": [
      "rtl/common/sync_2ff.v",
      "rtl/common/reset_sync.v",
      "rtl/common/clock_mux.v",
      "rtl/top/*.v",
      "views/pll/fte_pll.v",
      "tb/fte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_stream0",
    "plusargs": [
      "+test=workload",
      "+test=fabric_reset",
      "+test=core_reset",
      "+test=lock_loss",
      "+test=lock_glitch",
      "+test=power_on_order",
      "+test=saturation",
      "+test=capture_busy",
      "+test=replica_hold",
      "+test=multi_slot",
      "+test=sram_traffic",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fte_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fte_stream/config.mk",
    "sdc": [
      "constraints/fte_stream_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
