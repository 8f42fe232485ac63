include = ["signoff/koshi_iex.limits.toml", "signoff/koshi_iex.common.toml"]
name = "koshi_iex_eco1"
design = "build/eco1/src/design.json"
patience = 3

# Release 1.2: the metal-only ECO of make eco on release 1.1's routed layout
[files]
synth = "build/eco1/synth/koshi_iex.v"
def = "build/eco1/layout/koshi_iex_eco.def"
gds = "build/eco1/layout/koshi_iex_eco.gds"

# Release 1.1's base layers stay as they are
[frozen]
start = "build/flow/6_final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# The check holds the listed layers unchanged, so it lists those that the
# integration notes keep from an ECO: M2 to M7 and V1 to V6 may change. M1
# is left out because the check counts each new V1 via on it, and a moved
# pin needs one; neither layout has an M1 wire, and base_layers keeps the
# cells that M1 lies in.
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_60_flop_0"]
reason = "the spare flop that holds ERROR_CAUSE bit 3 takes the group 0 leaf clock of the read-data registers beside it, a new sink of the clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# BIST on a coupling fault, where the final read-only element must write nothing
[[extra_bench]]
top = "koshi_iex_tb"
files = ["build/eco1/src/tb/fakeregfile_64x64.sv", "build/eco1/src/model/koshi_model_pkg.sv", "build/eco1/src/model/koshi_bist_model_pkg.sv", "build/eco1/src/tb/koshi_tb_pkg.sv", "build/eco1/src/tb/koshi_scoreboard_pkg.sv", "build/eco1/src/tb/koshi_rename_pkg.sv", "build/eco1/src/tb/koshi_tb_regport.sv", "build/eco1/src/tb/koshi_iex_tb.sv"]
plusargs = ["+test=bist_fault +ram_coupling=6,12,40,17:2,50,3,60"]
