# Floorplan settings

# The core was sized once, from the depth-30 synthesis: 6,359.8 um2 of cells
# and 2,809.0 um2 of macros at 48% give 19,102 um2, which at 1.6 to 1 on whole
# row pairs (0.54 um) and the 0.432 um site and macro grid is 174.528 by
# 109.080 um. It stays fixed so that the die and the bump sites do not move
# with the netlist.
set CORE_UTILIZATION 0.48
set CORE_ASPECT 1.6
set CORE_WIDTH 174.528
set CORE_HEIGHT 109.080
set CORE_MARGIN_X 0.864
set CORE_MARGIN_Y 1.08

# macro grid (M4 pins, M5 straps)
set MACRO_GRID_X 0.048
set MACRO_GRID_Y 0.048

# macro columns, centre to centre, on the bump pitch
set MACRO_COLUMN_PITCH 40.0
set MACRO_STACK_GAP 1.08

# Rows are cut this far around each macro. The sides take the pin channel,
# which the column's outer edge at the core boundary does not spend.
set MACRO_HALO_X 4.0
set MACRO_HALO_Y 1.5

# macro slots: cluster, column (outer or inner), place from north
set MACRO_SLOTS {
  payload0 {0 inner 0}
  payload1 {0 inner 1}
  rf0_3    {0 inner 2}
  rf0_0    {0 outer 0}
  rf0_1    {0 outer 1}
  rf0_2    {0 outer 2}
  payload3 {1 inner 0}
  payload2 {1 inner 1}
  rf1_0    {1 inner 2}
  rf1_3    {1 outer 0}
  rf1_2    {1 outer 1}
  rf1_1    {1 outer 2}
}

# M7 bands kept free for the load-store buses above, beside the macro
# columns; the gap leaves room for the macro grid's edge straps
set M7_BAND_SHARE [expr {1.0 / 3.0}]
set M7_BAND_MAX_WIDTH 20.0
set M7_BAND_GAP 0.5

# taps
set TAP_DISTANCE 25

# pins of the north and south edges
set PIN_LAYER_V M5
set PIN_EDGE_INSET 1.0
set DISPATCH_PIN_SHARE 0.4

# places of the west edge's pins, the chip's pin list as release 1.2 left it
set WEST_PIN_LIST signoff/koshi_iex_pins.txt

# clock root multiplexers, SLVT like the clock tree
set ROOT_MUX_CELL OA222x2_ASAP7_75t_SL
