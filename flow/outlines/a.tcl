# Outline A: the main layout, 1.6 to 1
#
# Each outline's own settings: outline, macro columns and slots, pins, M7
# bands, bump sites and the macro clock branch's routed rise. Every other
# setting is the same for both outlines and lies in flow/settings.

set OUTLINE_NAME a
# the cell name of the hand-off views
set VIEW_CELL koshi_iex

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

# macro columns, centre to centre
set MACRO_COLUMN_PITCH 40.0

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
# columns: a third of the die's M7 tracks, 918, shared by the six bands, at
# most 20 um each; the gap leaves room for the macro grid's edge straps
set M7_BAND_BUS_TRACKS 918
set M7_BAND_MAX_WIDTH 20.0
set M7_BAND_GAP 0.5

# Pins: dispatch over 40% of the die's width at the middle of the north
# edge; the west edge's pins at the places of the chip's pin list, as
# release 1.2 left them, the pins above the die's middle moved up by this
# much (um)
set DISPATCH_PIN_SHARE 0.4
set WEST_PIN_LIST signoff/koshi_iex_pins.txt
set WEST_PIN_UPPER_SHIFT 0.0

# bumps: VDD and VSS alternate on a square grid, offset from the core centre
set BUMP_PITCH 50.0
set BUMP_PAD 16.0
set BUMP_OFFSET_X 25.0
set BUMP_OFFSET_Y 0.0
# Feed points on the M9 straps under each pad, as the sign-off's [power]
# sources list them
set BUMP_POINT_OFFSETS {-7 -5 -3 -1 1 3 5 7}

# Each side's routed rise of the macro clock branch (ps), the mean of the
# two layouts at 1,000 ps with the BUFx4 delay (SS 26.2 and 31.0 ps on the
# north-west side, 22.2 and 16.4 on the north-east, 15.0 and 11.6 on the
# south-east, 18.2 and 22.4 on the south-west). The north-west side's pins
# led by up to 69.4 ps at SS on the second, untrimmed, since a trim would
# have taken it under the aim on the common rise.
set MACRO_CLOCK_SIDE_RISE {
  north_east {slow 19 fast 19}
  north_west {slow 29 fast 28}
  south_east {slow 13 fast 13}
  south_west {slow 20 fast 18}
}
