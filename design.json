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
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "+test=bist_fault +ram_fault=5,17,0,0:5,17,1,0:5,17,2,0:5,17,3,1:5,17,4,0:5,17,5,1:5,17,6,1:5,17,7,0:5,17,8,1:5,17,9,1:5,17,10,1:5,17,11,1:5,17,12,0:5,17,13,0:5,17,14,1:5,17,15,1:5,17,16,1:5,17,17,0:5,17,18,0:5,17,19,0:5,17,20,0:5,17,21,1:5,17,22,0:5,17,23,0:5,17,24,0:5,17,25,0:5,17,26,1:5,17,27,0:5,17,28,0:5,17,29,1:5,17,30,1:5,17,31,0:5,17,32,0:5,17,33,0:5,17,34,0:5,17,35,1:5,17,36,0:5,17,37,1:5,17,38,0:5,17,39,1:5,17,40,0:5,17,41,0:5,17,42,1:5,17,43,1:5,17,44,0:5,17,45,1:5,17,46,1:5,17,47,1:5,17,48,0:5,17,49,0:5,17,50,0:5,17,51,0:5,17,52,1:5,17,53,1:5,17,54,0:5,17,55,0:5,17,56,1:5,17,57,0:5,17,58,1:5,17,59,0:5,17,60,1:5,17,61,1:5,17,62,1:5,17,63,0:10,17,0,0:10,17,1,0:10,17,2,0:10,17,3,1:10,17,4,0:10,17,5,1:10,17,6,1:10,17,7,0:10,17,8,1:10,17,9,1:10,17,10,1:10,17,11,1:10,17,12,0:10,17,13,0:10,17,14,1:10,17,15,1:10,17,16,1:10,17,17,0:10,17,18,0:10,17,19,0:10,17,20,0:10,17,21,1:10,17,22,0:10,17,23,0:10,17,24,0:10,17,25,0:10,17,26,1:10,17,27,0:10,17,28,0:10,17,29,1:10,17,30,1:10,17,31,0:10,17,32,0:10,17,33,0:10,17,34,0:10,17,35,1:10,17,36,0:10,17,37,1:10,17,38,0:10,17,39,1:10,17,40,0:10,17,41,0:10,17,42,1:10,17,43,1:10,17,44,0:10,17,45,1:10,17,46,1:10,17,47,1:10,17,48,0:10,17,49,0:10,17,50,0:10,17,51,0:10,17,52,1:10,17,53,1:10,17,54,0:10,17,55,0:10,17,56,1:10,17,57,0:10,17,58,1:10,17,59,0:10,17,60,1:10,17,61,1:10,17,62,1:10,17,63,0",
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
