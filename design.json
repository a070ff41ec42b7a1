{
  "top": "cottontail_tr",
  "files": [
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/lane_capture.v",
    "rtl/lane_fifo.v",
    "rtl/booth_recode.v",
    "rtl/horner_stage.v",
    "rtl/farrow_column.v",
    "rtl/lane_detector.v",
    "rtl/tr_lane.v",
    "rtl/capture_ram.v",
    "rtl/trace_ram.v",
    "rtl/boundary_pipeline.v",
    "rtl/lane_alignment.v",
    "rtl/start_control.v",
    "rtl/error_sum.v",
    "rtl/loop_filter.v",
    "rtl/phase_accumulator.v",
    "rtl/eq_output.v",
    "rtl/tx_pipeline.v",
    "rtl/capture_control.v",
    "rtl/trace_control.v",
    "rtl/control_registers.v",
    "rtl/ahb_bridge.v",
    "rtl/ahb_slave.v",
    "rtl/cottontail_tr.v"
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
      "port": "lane_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cottontail_tr_tb",
    "files": [
      "tb/models/sram_model.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/cottontail_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=slips",
      "+test=full_scale",
      "+test=wander",
      "+test=overflow",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=bridge",
      "+test=bus_reset",
      "+test=memory",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cottontail.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cottontail_tr.mk",
    "sdc": [
      "constraints/cottontail_tr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
