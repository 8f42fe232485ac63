include = ["signoff/koshi_iex.limits.toml", "signoff/koshi_iex.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/koshi_iex.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# BIST on a coupling fault, where the final read-only element must write nothing
[[extra_bench]]
top = "koshi_iex_tb"
files = ["tb/fakeregfile_64x64.sv", "model/koshi_model_pkg.sv", "model/koshi_bist_model_pkg.sv", "tb/koshi_tb_pkg.sv", "tb/koshi_scoreboard_pkg.sv", "tb/koshi_rename_pkg.sv", "tb/koshi_tb_regport.sv", "tb/koshi_iex_tb.sv"]
plusargs = ["+test=bist_fault +ram_coupling=6,12,40,17:2,50,3,60"]


# Workload power over the four-issue phase alone, where every macro is read
# and written each cycle, the specification's case for the IR drop
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Release 1.4: clk at 1,000 ps in every functional mode
[[goal]]
figure = "period_ns"
max = 1.000

# Release 1.4: energy a cycle in the steady window at most 5% above release
# 1.3's 120.8 pJ (108.64 mW at 1,112 ps), so 126.8 mW at 1,000 ps
[[goal]]
figure = "power_mw"
max = 126.8

# Release 1.4 keeps 20 ps of setup at SS in every mode
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Release 1.4 keeps the block hold margin of 6 ps in every mode at SS and FF
[[goal]]
figure = "hold_slack_ns"
min = 0.006
