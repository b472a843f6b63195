{
  "top": "fpt_top",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/regfile_128x64.sv",
    "build/eco/src/rtl/pulse_integrator.sv",
    "build/eco/src/rtl/clutter_filter.sv",
    "build/eco/src/rtl/adaptive_threshold.sv",
    "build/eco/src/rtl/early_late_tracker.sv",
    "build/eco/src/rtl/report_fifo.sv",
    "build/eco/src/rtl/frame_sequencer.sv",
    "build/eco/src/rtl/fpt_channel.sv",
    "build/eco/src/rtl/ahb_regfile.sv",
    "build/eco/src/rtl/bit_sync.sv",
    "build/eco/src/rtl/collector_stage.sv",
    "build/eco/src/rtl/config_sync.sv",
    "build/eco/src/rtl/event_counters.sv",
    "build/eco/src/rtl/pulse_timebase.sv",
    "build/eco/src/rtl/register_slice.sv",
    "build/eco/src/rtl/report_collector.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_distribution.sv",
    "build/eco/src/rtl/stream_output.sv",
    "build/eco/src/rtl/fpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpt_tb",
    "files": [
      "build/eco/src/tb/fpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=backpressure",
      "+test=overrun",
      "+test=settings",
      "+test=reset_traffic",
      "+test=reset_minimum",
      "+test=reset_hold",
      "+test=tracker",
      "+test=clutter",
      "+test=control",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fpt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fpt_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpt_top/config.mk",
    "sdc": [
      "flow/fpt_top/clock_func_1200.sdc",
      "flow/fpt_top/drivers.sdc",
      "flow/fpt_top/ports.sdc",
      "flow/fpt_top/flow_mode.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
