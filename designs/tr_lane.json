{
  "top": "tr_lane",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/lane_capture.v",
    "rtl/lane_fifo.v",
    "rtl/booth_recode.v",
    "rtl/horner_stage.v",
    "rtl/farrow_column.v",
    "rtl/lane_detector.v",
    "rtl/tr_lane.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tr_lane_tb",
    "files": [
      "tb/tr_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=slips",
      "+test=wander",
      "+test=overflow",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=run",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cottontail.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tr_lane.mk",
    "sdc": [
      "constraints/tr_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
