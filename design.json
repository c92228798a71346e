{
  "top": "meadowlark_sync",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/regfile_32x46.v",
    "rtl/regfile_64x64.v",
    "rtl/regfile_128x64.v",
    "rtl/clock_gate.v",
    "rtl/clock_gate_scan.v",
    "rtl/clock_mux.v",
    "rtl/clock_controller.v",
    "rtl/reset_sync.v",
    "rtl/golay_correlator.v",
    "rtl/cdc_fifo.v",
    "rtl/segment_accumulator.v",
    "rtl/stream_timing.v",
    "rtl/complex_multiplier.v",
    "rtl/pass_store.v",
    "rtl/estimator_lane.v",
    "rtl/chain_lane.v",
    "rtl/cordic_vectoring.v",
    "rtl/offset_estimator.v",
    "rtl/sequencer.v",
    "rtl/result_stream.v",
    "rtl/apb_regs.v",
    "rtl/meadowlark_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.1364,
      "target_ns": 1.1364
    },
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "smp_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "meadowlark_sync_tb",
    "files": [
      "tb/meadowlark_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=two_streams",
      "+test=latency",
      "+test=channels",
      "+test=noise",
      "+test=gap",
      "+test=smp_reset",
      "+test=core_reset",
      "+test=shifts",
      "+test=single_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sync_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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