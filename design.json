{
  "top": "pr_engine",
  "files": [
    "rtl/pr_clock_gate.sv",
    "rtl/pr_sram_index.sv",
    "rtl/pr_sram_bitmap.sv",
    "rtl/pr_bank_index.sv",
    "rtl/pr_bank_slot.sv",
    "rtl/pr_bank_merge.sv",
    "rtl/pr_bank_cfg.sv",
    "rtl/pr_bank.sv",
    "rtl/pr_hit_filter.sv",
    "rtl/pr_spine_hit.sv",
    "rtl/pr_event_close.sv",
    "rtl/pr_road_merge.sv",
    "rtl/pr_axi_slave.sv",
    "rtl/pr_cfg_master.sv",
    "rtl/pr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.777776,
      "target_ns": 1.777776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pr_engine_tb",
    "files": [
      "tb/pr_model.sv",
      "tb/pr_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=latency,burst",
      "+test=short_events,window",
      "+test=close,overflow",
      "+test=reset_core,reset_axi,reset_core_release",
      "+test=axi,random",
      "+test=tag_reuse,write_mask",
      "+test=eoe_backlog,close_slots",
      "+test=run_midevent,reset_stages,quorum_midevent",
      "+test=long_delay,close_zero",
      "+test=axi_reset_forwarded,merge_rotation,merge_late_lower,axi_reset_short"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "pr_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pr_engine/config.mk",
    "sdc": [
      "constraints/pr_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
