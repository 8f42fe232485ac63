{
  "top": "koshi_iex",
  "files": [
    "rtl/koshi_pkg.sv",
    "rtl/koshi_alu.sv",
    "rtl/koshi_bist.sv",
    "rtl/koshi_clock_control.sv",
    "rtl/koshi_clock_gate.sv",
    "rtl/koshi_clock_mux.sv",
    "rtl/koshi_cluster.sv",
    "rtl/koshi_control.sv",
    "rtl/koshi_counters.sv",
    "rtl/koshi_credits.sv",
    "rtl/koshi_dispatch.sv",
    "rtl/koshi_ex_bypass.sv",
    "rtl/koshi_ex_lane.sv",
    "rtl/koshi_ex_load.sv",
    "rtl/koshi_execute.sv",
    "rtl/koshi_iex.sv",
    "rtl/koshi_iq_prefix.sv",
    "rtl/koshi_iq_tree.sv",
    "rtl/koshi_issue.sv",
    "rtl/koshi_issue_queue.sv",
    "rtl/koshi_load_tags.sv",
    "rtl/koshi_macro.sv",
    "rtl/koshi_picker.sv",
    "rtl/koshi_ready_table.sv",
    "rtl/koshi_register_read.sv",
    "rtl/koshi_regport.sv",
    "rtl/koshi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "koshi_iex_tb",
    "files": [
      "tb/fakeregfile_64x64.sv",
      "model/koshi_model_pkg.sv",
      "model/koshi_bist_model_pkg.sv",
      "tb/koshi_tb_pkg.sv",
      "tb/koshi_scoreboard_pkg.sv",
      "tb/koshi_rename_pkg.sv",
      "tb/koshi_tb_regport.sv",
      "tb/koshi_iex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=conflict",
      "+test=loads",
      "+test=credits",
      "+test=regport",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +ram_fault=5,60,*,1:10,60,*,1:0,3,30,0",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issues_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LFSR / PRBS - RTL Implementation Notes",
      "LFSR Applications"
    ]
  }
}
