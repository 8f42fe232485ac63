# Outline B: the same slice, 1.25 to 1 at outline A's die area
#
# Each outline's own settings (see flow/outlines/a.tcl); the plan's section
# "Floorplan" gives the reasons.

set OUTLINE_NAME b
# the cell name of the hand-off views
set VIEW_CELL koshi_iex_b

# Die 156.384 by 125.280 um (19,591.8 um2 against outline A's 19,606.7;
# ratio 1.2483), the nearest to 1.25 at outline A's area on whole row pairs
# and the 0.432 um site and macro grid, with outline A's margins.
set CORE_UTILIZATION 0.48
set CORE_ASPECT 1.25
set CORE_WIDTH 154.656
set CORE_HEIGHT 123.120
set CORE_MARGIN_X 0.864
set CORE_MARGIN_Y 1.08

# Macro columns, centre to centre. Outline A's four columns of three, the
# outer ones at the core's edges; the inner ones closer to them than in
# outline A, so that the queue between them keeps about its area in the
# taller core.
set MACRO_COLUMN_PITCH 36.0

# macro slots: cluster, column (outer or inner), place from north; as in
# outline A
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

# M7 bands: the load-store buses do not shrink with the block, so the six
# bands keep outline A's 918 tracks, 38.1% of this width, at most 20 um each
set M7_BAND_BUS_TRACKS 918
set M7_BAND_MAX_WIDTH 20.0
set M7_BAND_GAP 0.5

# Pins: dispatch over outline A's span (40% of its width, 70.5 um), so that
# the pins keep their spacing. The west edge's pins take outline A's list,
# and those above outline A's middle move up by 14.016 um, which keeps the
# test pins above the column. That is the 14.04 um of added height rounded
# to 73 times 0.192 um, the common pitch of the M4 and M6 tracks: a shift
# off that pitch left the pins off the tracks, and the router could not
# reach them.
set DISPATCH_PIN_SHARE [expr {0.4 * 176.256 / 156.384}]
set WEST_PIN_LIST signoff/koshi_iex_pins.txt
set WEST_PIN_UPPER_SHIFT 14.016

# Bumps: on the chip's 50 um grid with a column 3.192 um inside each side
# edge and a row 12.64 um inside the north and south edges, four columns
# and three rows, the outer columns over the outer macro columns. The block
# must sit on the grid so (integration notes, section "Bump sites").
set BUMP_PITCH 50.0
set BUMP_PAD 16.0
set BUMP_OFFSET_X 25.0
set BUMP_OFFSET_Y 0.0
set BUMP_POINT_OFFSETS {-7 -5 -3 -1 1 3 5 7}

# Each side's routed rise of the macro clock branch (ps). These are outline
# A's figures, with which outline B's final layout (run 29) was built; no
# side took a trim, and the routed leads came out 41.6 to 62.6 ps at SS and
# 21.0 to 38.5 ps at FF. That layout's own rises were 22 and 20 ps (SS and
# FF) on the north-east side, 20 and 18 on the north-west, and 18 and 18 on
# each south side.
set MACRO_CLOCK_SIDE_RISE {
  north_east {slow 19 fast 19}
  north_west {slow 29 fast 28}
  south_east {slow 13 fast 13}
  south_west {slow 20 fast 18}
}

# Standard-cell area at most 3% above outline A's final layout (run 27),
# which is lower than release 1.4's bound of 8,172.3 um2
set STD_CELL_AREA_REFERENCE 7704.76
set STD_CELL_AREA_GROWTH 3
