{
  "top": "pr_bank",
  "files": [
    "build/eco/src/rtl/pr_clock_gate.sv",
    "build/eco/src/rtl/pr_sram_index.sv",
    "build/eco/src/rtl/pr_sram_bitmap.sv",
    "build/eco/src/rtl/pr_bank_index.sv",
    "build/eco/src/rtl/pr_bank_slot.sv",
    "build/eco/src/rtl/pr_bank_merge.sv",
    "build/eco/src/rtl/pr_bank_cfg.sv",
    "build/eco/src/rtl/pr_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "pr_engine_tb",
    "files": [
      "build/eco/src/rtl/pr_hit_filter.sv",
      "build/eco/src/rtl/pr_spine_hit.sv",
      "build/eco/src/rtl/pr_event_close.sv",
      "build/eco/src/rtl/pr_road_merge.sv",
      "build/eco/src/rtl/pr_axi_slave.sv",
      "build/eco/src/rtl/pr_cfg_master.sv",
      "build/eco/src/rtl/pr_engine.sv",
      "build/eco/src/tb/pr_model.sv",
      "build/eco/src/tb/pr_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=latency,burst",
      "+test=short_events,window,eco_quorum_zero",
      "+test=close,overflow,eco_past_quorum",
      "+test=reset_core,reset_axi,reset_core_release",
      "+test=axi,random,eco_random",
      "+test=tag_reuse,write_mask",
      "+test=eoe_backlog,close_slots",
      "+test=run_midevent,reset_stages,quorum_midevent,eco_midevent",
      "+test=long_delay,close_zero",
      "+test=axi_reset_forwarded,eco_late_low,eco_both_low,eco_low_only,eco_on_low,merge_rotation,merge_late_lower,axi_reset_short"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/pr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pr_bank/config.mk",
    "sdc": [
      "constraints/pr_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
