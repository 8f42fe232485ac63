# Koshi-IEX sign-off settings that every layout of the block shares

# Modes: the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Register-file macro: the kit's Verilog model has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.sv"]

# Scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Test ports: one test-clock budget in shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports in func: timed on the mode's clock until the chains carry data
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lane L writes only bank L, so bits 7:6 of its result tag are the lane number
[[allow]]
what = "constant_output"
names = ["res_tag[6]", "res_tag[7]", "res_tag[14]", "res_tag[15]", "res_tag[22]", "res_tag[23]", "res_tag[30]", "res_tag[31]"]
reason = "lane L writes only register bank L, so res_tag bits 7:6 of lane L are the constant L"

# Reserved header bits 31:29 of each dispatch slot
[[allow]]
what = "unread_input"
names = ["disp_uop[29]", "disp_uop[30]", "disp_uop[31]", "disp_uop[125]", "disp_uop[126]", "disp_uop[127]", "disp_uop[221]", "disp_uop[222]", "disp_uop[223]", "disp_uop[317]", "disp_uop[318]", "disp_uop[319]"]
reason = "bits 31:29 of each micro-op are reserved and ignored by the specification"

# Resets: the raw inputs reach only their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock.u_core_rst_sync.first"]
reason = "asynchronous core reset input, synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock.u_reg_rst_core_sync.first", "u_clock.u_reg_rst_sync.first"]
reason = "asynchronous register-port reset input, synchronized in the reg_clk domain and into the clk domain for the settings"

# Register port handshake: request into clk, acknowledge back into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regport.request", "u_control.u_regport.done"]
gated_by = ["u_clock.u_reg_rst_core_sync.q", "u_clock.u_reg_rst_sync.q"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer that the register-port reset clears"

# Held address, data and read word, taken only after the synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_control.u_regport.access_addr", "u_control.u_regport.access_wdata", "u_control.u_regport.access_write", "u_control.u_regport.read_hold"]
reason = "held stable from before the request (or acknowledge) level is raised until after it is seen, and sampled only under the synchronized level"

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

# clk at 1,000 ps in every functional mode (release 1.4 and later)
[[goal]]
figure = "period_ns"
max = 1.000

# 20 ps of setup at SS in every mode
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# the block hold margin of 6 ps in every mode at SS and FF
[[goal]]
figure = "hold_slack_ns"
min = 0.006
