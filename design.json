{
  "top": "koshi_iex",
  "files": [
    "rtl/koshi_pkg.sv",
    "rtl/koshi_iex.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "koshi_iex_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_issues_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["LFSR / PRBS - RTL Implementation Notes", "LFSR Applications"]}
}
