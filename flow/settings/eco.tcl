# Routed ECO settings

# slack that the repair on extracted wires aims for
# The block keeps 6 ps of hold beyond the 8 ps uncertainty for chip-level
# timing, which has read hold inside a block 4 to 6 ps worse than the block
# alone. This stage's hold has come within 2 ps of the sign-off's on the
# routed layouts (run 9: 0.8 against 2.3 ps in shift, 16.9 against 16.6 ps in
# func), so it aims 2 ps past that.
set BLOCK_HOLD_MARGIN 6
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN [expr {$BLOCK_HOLD_MARGIN + 2}]

# rounds: database written, database read, constraints in place of the flow's, ends repaired
set ECO_ROUNDS {}
# The flow's constraints time the paths that the block runs on, so any end may be repaired.
dict set ECO_ROUNDS 5_eco_flow {5_route "" all}
# Capture times the functional paths on test_clk, so its hold repair may reach functional ends too.
dict set ECO_ROUNDS 5_eco_capture {5_eco_flow constraints/capture.sdc all}
# Shift comes last and repairs the scan-in pins alone, so no functional path carries a cell for it.
dict set ECO_ROUNDS 5_eco {5_eco_capture constraints/shift.sdc scan_in}

# shift round: hold cell, slack aimed past the margin while the new nets have
# no wires, most cells on one pin, and passes of insertion and routing
set ECO_HOLD_CELL BUFx2_ASAP7_75t_R
set ECO_SCAN_IN_EXTRA 2
set ECO_SCAN_IN_CELLS 12
set ECO_SCAN_IN_PASSES 3
