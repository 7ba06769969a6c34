{
  "top": "rqa_top",
  "files": [
    "rtl/rqa_clock_gate.sv",
    "rtl/rqa_bank_ram.sv",
    "rtl/rqa_cfg_ram.sv",
    "rtl/rqa_demand_update.sv",
    "rtl/rqa_bank_pipe.sv",
    "rtl/rqa_slice_init.sv",
    "rtl/rqa_slice_input.sv",
    "rtl/rqa_sweep.sv",
    "rtl/rqa_slice_issue.sv",
    "rtl/rqa_cfg_port.sv",
    "rtl/rqa_flow_flags.sv",
    "rtl/rqa_cand_list.sv",
    "rtl/rqa_chain_stage.sv",
    "rtl/rqa_slice.sv",
    "rtl/rqa_sync.sv",
    "rtl/rqa_reset_sync.sv",
    "rtl/rqa_hcs.sv",
    "rtl/rqa_extractor.sv",
    "rtl/rqa_hub.sv",
    "rtl/rqa_spine.sv",
    "rtl/rqa_merge.sv",
    "rtl/rqa_apb_slave.sv",
    "rtl/rqa_apb_target.sv",
    "rtl/rqa_status_counters.sv",
    "rtl/rqa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rqa_tb",
    "files": [
      "tb/rqa_model.sv",
      "tb/rqa_scheduler.sv",
      "tb/rqa_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency,beat_pause,waiting_records,header_chain",
      "+test=main_reset,reserved_phase",
      "+test=apb_reset,apb_main_reset,apb_reset_sweep",
      "+test=headers,slice_ports,wide_counter",
      "+test=west_column,same_flow_order,stalled_load",
      "+test=priority,hint_cand_out,raised_tie,hint_new_head",
      "+test=grant_run,grant_beside_request,youngest_record,credit_wait",
      "+test=config_access,config_wait_grant",
      "+test=burst_limit,sweep_share,clipped_to_zero,grant_after_insert",
      "+test=grant_count,lane_places,reused_entry",
      "+test=list_overflow,tie_order,dropped_zero,dropped_credit,emptied_request"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rqa_model.sv",
  "macros": [
    "rqa_slice",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rqa_top/setup.tcl",
    "sdc": [
      "constraints/rqa_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
