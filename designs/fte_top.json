{
  "top": "fte_top",
  "files": [
    "rtl/common/*.v",
    "rtl/stream/*.v",
    "rtl/top/*.v",
    "views/pll/fte_pll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fte_top_tb",
    "files": [
      "tb/fte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    "fte_stream",
    "fte_pll",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fte_top/config.mk",
    "sdc": [
      "constraints/fte_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_offset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
