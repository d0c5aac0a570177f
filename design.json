{
  "top": "pipit_ssm",
  "files": [
    "rtl/ssm_pkg.sv",
    "rtl/pipit_ssm.sv",
    "rtl/ssm_apply_quarter.sv",
    "rtl/ssm_async_fifo.sv",
    "rtl/ssm_cfg_master.sv",
    "rtl/ssm_checksum.sv",
    "rtl/ssm_crc32.sv",
    "rtl/ssm_displacement.sv",
    "rtl/ssm_event_counter.sv",
    "rtl/ssm_field_select.sv",
    "rtl/ssm_frame_expander.sv",
    "rtl/ssm_header.sv",
    "rtl/ssm_header_fetch.sv",
    "rtl/ssm_list_modulo.sv",
    "rtl/ssm_modifier_lane.sv",
    "rtl/ssm_occupancy.sv",
    "rtl/ssm_output_stage.sv",
    "rtl/ssm_port_ctrl.sv",
    "rtl/ssm_ram_256x128.sv",
    "rtl/ssm_reinsert.sv",
    "rtl/ssm_reset.sv",
    "rtl/ssm_retry_queue.sv",
    "rtl/ssm_rf_128x64.sv",
    "rtl/ssm_ring_node.sv",
    "rtl/ssm_row_issue.sv",
    "rtl/ssm_scheduler.sv",
    "rtl/ssm_sync.sv",
    "rtl/ssm_wheel_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pipit_ssm_tb",
    "files": [
      "model/ssm_model_pkg.sv",
      "tb/pipit_ssm_bench_pkg.sv",
      "tb/pipit_ssm_tb.sv",
      "tb/ssm_header_monitor.sv",
      "tb/ssm_ring_master.sv",
      "tb/ssm_ring_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=review",
      "+test=crowded",
      "+test=long_run",
      "+test=headers",
      "+test=ring",
      "+test=counters",
      "+test=ports",
      "+test=backpressure",
      "+test=reset_long",
      "+test=reset_short"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pipit_ssm_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
