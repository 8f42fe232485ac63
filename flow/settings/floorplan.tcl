# Floorplan settings shared by the outlines (each outline's own: flow/outlines)

# macro grid (M4 pins, M5 straps)
set MACRO_GRID_X 0.048
set MACRO_GRID_Y 0.048

# gap between the macros of a column
set MACRO_STACK_GAP 1.08

# Rows are cut this far around each macro. The sides take the pin channel,
# which the column's outer edge at the core boundary does not spend.
set MACRO_HALO_X 4.0
set MACRO_HALO_Y 1.5

# taps
set TAP_DISTANCE 25

# pins of the north and south edges
set PIN_LAYER_V M5
set PIN_EDGE_INSET 1.0

# clock root multiplexers, SLVT like the clock tree
set ROOT_MUX_CELL OA222x2_ASAP7_75t_SL
