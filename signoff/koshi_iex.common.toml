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

# Supply bumps on a 50 um grid in three rows, VDD and VSS alternating, each
# fed at points every 2 um on the M9 straps under its 16 um pad. The lines
# are generated: copied from reports/bump_sources.toml of the flow's IR stage.
[power]
sources.VDD = [["M9", 16.864, 48.620], ["M9", 16.864, 50.620], ["M9", 16.864, 52.620], ["M9", 16.864, 54.620], ["M9", 16.864, 56.620], ["M9", 16.864, 58.620], ["M9", 16.864, 60.620], ["M9", 16.864, 62.620], ["M9", 10.864, 48.620], ["M9", 10.864, 50.620], ["M9", 10.864, 52.620], ["M9", 10.864, 54.620], ["M9", 10.864, 56.620], ["M9", 10.864, 58.620], ["M9", 10.864, 60.620], ["M9", 10.864, 62.620], ["M9", 58.864, 2.620], ["M9", 58.864, 4.620], ["M9", 58.864, 6.620], ["M9", 58.864, 8.620], ["M9", 58.864, 10.620], ["M9", 58.864, 12.620], ["M9", 64.864, 2.620], ["M9", 64.864, 4.620], ["M9", 64.864, 6.620], ["M9", 64.864, 8.620], ["M9", 64.864, 10.620], ["M9", 64.864, 12.620], ["M9", 70.864, 2.620], ["M9", 70.864, 4.620], ["M9", 70.864, 6.620], ["M9", 70.864, 8.620], ["M9", 70.864, 10.620], ["M9", 70.864, 12.620], ["M9", 58.864, 98.620], ["M9", 58.864, 100.620], ["M9", 58.864, 102.620], ["M9", 58.864, 104.620], ["M9", 58.864, 106.620], ["M9", 58.864, 108.620], ["M9", 64.864, 98.620], ["M9", 64.864, 100.620], ["M9", 64.864, 102.620], ["M9", 64.864, 104.620], ["M9", 64.864, 106.620], ["M9", 64.864, 108.620], ["M9", 70.864, 98.620], ["M9", 70.864, 100.620], ["M9", 70.864, 102.620], ["M9", 70.864, 104.620], ["M9", 70.864, 106.620], ["M9", 70.864, 108.620], ["M9", 106.864, 48.620], ["M9", 106.864, 50.620], ["M9", 106.864, 52.620], ["M9", 106.864, 54.620], ["M9", 106.864, 56.620], ["M9", 106.864, 58.620], ["M9", 106.864, 60.620], ["M9", 106.864, 62.620], ["M9", 112.864, 48.620], ["M9", 112.864, 50.620], ["M9", 112.864, 52.620], ["M9", 112.864, 54.620], ["M9", 112.864, 56.620], ["M9", 112.864, 58.620], ["M9", 112.864, 60.620], ["M9", 112.864, 62.620], ["M9", 118.864, 48.620], ["M9", 118.864, 50.620], ["M9", 118.864, 52.620], ["M9", 118.864, 54.620], ["M9", 118.864, 56.620], ["M9", 118.864, 58.620], ["M9", 118.864, 60.620], ["M9", 118.864, 62.620], ["M9", 160.864, 2.620], ["M9", 160.864, 4.620], ["M9", 160.864, 6.620], ["M9", 160.864, 8.620], ["M9", 160.864, 10.620], ["M9", 160.864, 12.620], ["M9", 166.864, 2.620], ["M9", 166.864, 4.620], ["M9", 166.864, 6.620], ["M9", 166.864, 8.620], ["M9", 166.864, 10.620], ["M9", 166.864, 12.620], ["M9", 160.864, 98.620], ["M9", 160.864, 100.620], ["M9", 160.864, 102.620], ["M9", 160.864, 104.620], ["M9", 160.864, 106.620], ["M9", 160.864, 108.620], ["M9", 166.864, 98.620], ["M9", 166.864, 100.620], ["M9", 166.864, 102.620], ["M9", 166.864, 104.620], ["M9", 166.864, 106.620], ["M9", 166.864, 108.620]]
sources.VSS = [["M9", 13.864, 2.620], ["M9", 13.864, 4.620], ["M9", 13.864, 6.620], ["M9", 13.864, 8.620], ["M9", 13.864, 10.620], ["M9", 13.864, 12.620], ["M9", 19.864, 2.620], ["M9", 19.864, 4.620], ["M9", 19.864, 6.620], ["M9", 19.864, 8.620], ["M9", 19.864, 10.620], ["M9", 19.864, 12.620], ["M9", 7.864, 2.620], ["M9", 7.864, 4.620], ["M9", 7.864, 6.620], ["M9", 7.864, 8.620], ["M9", 7.864, 10.620], ["M9", 7.864, 12.620], ["M9", 13.864, 98.620], ["M9", 13.864, 100.620], ["M9", 13.864, 102.620], ["M9", 13.864, 104.620], ["M9", 13.864, 106.620], ["M9", 13.864, 108.620], ["M9", 19.864, 98.620], ["M9", 19.864, 100.620], ["M9", 19.864, 102.620], ["M9", 19.864, 104.620], ["M9", 19.864, 106.620], ["M9", 19.864, 108.620], ["M9", 7.864, 98.620], ["M9", 7.864, 100.620], ["M9", 7.864, 102.620], ["M9", 7.864, 104.620], ["M9", 7.864, 106.620], ["M9", 7.864, 108.620], ["M9", 55.864, 48.620], ["M9", 55.864, 50.620], ["M9", 55.864, 52.620], ["M9", 55.864, 54.620], ["M9", 55.864, 56.620], ["M9", 55.864, 58.620], ["M9", 55.864, 60.620], ["M9", 55.864, 62.620], ["M9", 61.864, 48.620], ["M9", 61.864, 50.620], ["M9", 61.864, 52.620], ["M9", 61.864, 54.620], ["M9", 61.864, 56.620], ["M9", 61.864, 58.620], ["M9", 61.864, 60.620], ["M9", 61.864, 62.620], ["M9", 67.864, 48.620], ["M9", 67.864, 50.620], ["M9", 67.864, 52.620], ["M9", 67.864, 54.620], ["M9", 67.864, 56.620], ["M9", 67.864, 58.620], ["M9", 67.864, 60.620], ["M9", 67.864, 62.620], ["M9", 109.864, 2.620], ["M9", 109.864, 4.620], ["M9", 109.864, 6.620], ["M9", 109.864, 8.620], ["M9", 109.864, 10.620], ["M9", 109.864, 12.620], ["M9", 115.864, 2.620], ["M9", 115.864, 4.620], ["M9", 115.864, 6.620], ["M9", 115.864, 8.620], ["M9", 115.864, 10.620], ["M9", 115.864, 12.620], ["M9", 109.864, 98.620], ["M9", 109.864, 100.620], ["M9", 109.864, 102.620], ["M9", 109.864, 104.620], ["M9", 109.864, 106.620], ["M9", 109.864, 108.620], ["M9", 115.864, 98.620], ["M9", 115.864, 100.620], ["M9", 115.864, 102.620], ["M9", 115.864, 104.620], ["M9", 115.864, 106.620], ["M9", 115.864, 108.620], ["M9", 157.864, 48.620], ["M9", 157.864, 50.620], ["M9", 157.864, 52.620], ["M9", 157.864, 54.620], ["M9", 157.864, 56.620], ["M9", 157.864, 58.620], ["M9", 157.864, 60.620], ["M9", 157.864, 62.620], ["M9", 163.864, 48.620], ["M9", 163.864, 50.620], ["M9", 163.864, 52.620], ["M9", 163.864, 54.620], ["M9", 163.864, 56.620], ["M9", 163.864, 58.620], ["M9", 163.864, 60.620], ["M9", 163.864, 62.620], ["M9", 169.864, 48.620], ["M9", 169.864, 50.620], ["M9", 169.864, 52.620], ["M9", 169.864, 54.620], ["M9", 169.864, 56.620], ["M9", 169.864, 58.620], ["M9", 169.864, 60.620], ["M9", 169.864, 62.620]]
