# Floorplan settings

# core size
set CORE_UTILIZATION 0.48
set CORE_ASPECT 1.6
set CORE_MARGIN_X 0.864
set CORE_MARGIN_Y 1.08

# macro grid (M4 pins, M5 straps)
set MACRO_GRID_X 0.048
set MACRO_GRID_Y 0.048

# macro columns, centre to centre, on the bump pitch
set MACRO_COLUMN_PITCH 50.0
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

# M7 bands kept free for the load-store buses above
set M7_BAND_COUNT 6
set M7_BAND_SHARE [expr {1.0 / 3.0}]
set M7_BAND_MAX_WIDTH 20.0

# taps
set TAP_DISTANCE 25

# pins
set PIN_LAYERS_H {M4 M6}
set PIN_LAYERS_V {M5}
set PIN_CORNER_AVOIDANCE 2.0
