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
    "top": "cottontail_tr_tb",
    "files": [
      "rtl/reset_synchronizer.v",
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
      "rtl/cottontail_tr.v",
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
    "instance": "dut.u_lane0",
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
