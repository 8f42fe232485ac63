# Koshi-IEX outline B limits from the specification: the same slice and
# clocks as outline A, laid out in a second outline of the same area

kind = "block"
kit = "asap7"
# A ceiling on cells, not a target: twice the specification's estimate of
# about 48,000, since synthesis settings alone move the count by half
cells = 96000

# Core clock, 1 GHz at SS: the speed grade of release 1.4 and later
# (releases up to 1.3 are the 900 MHz part)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# Register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan group clocks, one test clock edge in four
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Test clock
[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

# Dispatch
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Load return
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# Results and completion
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Register port
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Functional static IR drop is 3% at 1.25 times the workload power.
# Static drop scales with current, so the limit at the workload power is 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro at full rate: 1.8 mW at a read and a write every cycle of the
# 900 MHz clock, so 2.0 mW at 1 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.0

# Four issues per cycle on independent work
[[goal]]
figure = "bench_issues_per_cycle"
min = 4.0

# Outline B: 1.25 to 1 at the same die area as outline A (48% starting
# utilization from the synthesis at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 19500.0
max = 19700.0
