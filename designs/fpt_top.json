{
  "top": "fpt_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/pulse_integrator.sv",
    "rtl/clutter_filter.sv",
    "rtl/adaptive_threshold.sv",
    "rtl/early_late_tracker.sv",
    "rtl/report_fifo.sv",
    "rtl/frame_sequencer.sv",
    "rtl/fpt_channel.sv",
    "rtl/ahb_regfile.sv",
    "rtl/bit_sync.sv",
    "rtl/collector_stage.sv",
    "rtl/config_sync.sv",
    "rtl/event_counters.sv",
    "rtl/pulse_timebase.sv",
    "rtl/register_slice.sv",
    "rtl/report_collector.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_distribution.sv",
    "rtl/stream_output.sv",
    "rtl/fpt_top.sv"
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
      "tb/fpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
