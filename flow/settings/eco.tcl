# Routed ECO settings

# slack that the repair on extracted wires aims for
# The block keeps 6 ps of hold beyond the 8 ps uncertainty for chip-level
# timing, which has read hold inside a block 4 to 6 ps worse than the block
# alone. The sign-off has read hold up to 1.6 ps worse than this stage (run
# 15: 6.6 ps in capture at FF against 8.2 ps here), so it aims 3 ps past it.
set BLOCK_HOLD_MARGIN 6
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN [expr {$BLOCK_HOLD_MARGIN + 3}]

# rounds: database written, database read, constraints in place of the flow's, ends repaired
set ECO_ROUNDS {}
# The flow's constraints time the paths that the block runs on, so any end may be repaired.
dict set ECO_ROUNDS 5_eco_flow {5_route "" all}
# Capture times the functional paths on test_clk, so its hold repair may reach functional ends too.
dict set ECO_ROUNDS 5_eco_capture {5_eco_flow constraints/capture.sdc all}
# Shift comes last and repairs the scan-in pins alone, so no functional path carries a cell for it.
dict set ECO_ROUNDS 5_eco {5_eco_capture constraints/shift.sdc scan_in}

# Ports whose paths the shift round pads besides the SI pins. Shift times
# every input on test_clk from zero delay, and a group's gated clock reaches
# the input registers a few ps later than test_clk does in capture, so an
# input register that the capture round left at the margin can miss it in
# shift. Their functional budgets (445 ps and more, 5 ns at the register
# port) leave the setup room, and the hold report lists every end behind a
# test-mode cell with its functional setup slack.
set ECO_SHIFT_PORTS {scan_in* reg_req reg_write reg_addr* reg_wdata* disp_valid* disp_uop* ld_valid* ld_tag* ld_data*}

# shift round: hold cell, slack aimed past the margin while the new nets have
# no wires, most cells on one pin, and passes of insertion and routing
set ECO_HOLD_CELL HB3xp67_ASAP7_75t_R
set ECO_SCAN_IN_EXTRA 2
set ECO_SCAN_IN_CELLS 12
set ECO_SCAN_IN_PASSES 3
