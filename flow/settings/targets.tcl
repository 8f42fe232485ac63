# Release targets of the routed layout

# Hold-fix cells are found by name: the repair's hold buffers and the shift
# round's scan-in cells. Each is charged to the first of these stages after
# which it stays in every layout.
set HOLD_FIX_PATTERN {(hold[0-9]+|scan_hold.*)}
set HOLD_FIX_STAGES {3_place 4_cts 5_route 5_eco_flow 5_eco_capture 5_eco}
set HOLD_FIX_CELLS_MAX 1880

# Standard-cell area without macros, unused spares, taps, fill and decap
# (um2) may grow at most this many percent over the reference, which is
# release 1.3's layout of run 20, measured by this check.
set STD_CELL_AREA_REFERENCE 7566.95
set STD_CELL_AREA_GROWTH 8
