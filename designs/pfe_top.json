{
  "top": "pfe_top",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sram_64x256.sv",
    "rtl/pfe_sram_64x28.sv",
    "rtl/pfe_request_tap.sv",
    "rtl/pfe_stream_detector.sv",
    "rtl/pfe_readahead_queue.sv",
    "rtl/pfe_push_tracker.sv",
    "rtl/pfe_push_buffer.sv",
    "rtl/pfe_push_scheduler.sv",
    "rtl/pfe_channel.sv",
    "rtl/pfe_xbar_stage.sv",
    "rtl/pfe_xbar_port.sv",
    "rtl/pfe_port_arbiter.sv",
    "rtl/pfe_slice_throttle.sv",
    "rtl/pfe_token_bucket.sv",
    "rtl/pfe_apb_bridge.sv",
    "rtl/pfe_channel_bank.sv",
    "rtl/pfe_port_bank.sv",
    "rtl/pfe_regs.sv",
    "rtl/pfe_reset_ctrl.sv",
    "rtl/pfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_ref_model.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=kill",
      "+test=ra_ready",
      "+test=tokens",
      "+test=credits",
      "+test=throttle",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pfe_ref_model.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "models/fakeram7_64x256.sv"},
    {"name": "fakeram7_64x28", "model": "models/fakeram7_64x28.sv"},
    {"name": "pfe_channel", "model": "rtl/pfe_channel.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/pfe_top/setup.tcl", "sdc": ["constraints/pfe_top.sdc"]},
  "goal": {"figure": "bench_push_lines_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
