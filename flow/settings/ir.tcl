# Floorplan IR settings

# bumps: VDD and VSS alternate on a square grid centred on the core
set BUMP_PITCH 50.0
set BUMP_PAD 16.0

# bump grid offset from the core centre (um)
set BUMP_OFFSET_X 25.0
set BUMP_OFFSET_Y 0.0

# Feed points on the M9 straps under each pad, as the sign-off's
# [power] sources list them
set BUMP_POINT_OFFSETS {-7 -5 -3 -1 1 3 5 7}

# supply at the power corner
set SUPPLY_VOLTAGE 0.7

# Sheet (ohm per square) and cut (ohm) resistances of the kit that the
# sign-off IR check solves with. The database's own values differ, and M8
# and M9 have none, so the drop would read about half.
set GRID_RESISTANCE {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# Power at the workload, from the power report of the second whole sign-off
# run: each macro draws its Liberty's 5.04 mW plus the 1.8 mW per macro
# that the limits add, and the logic draws 20.6 mW over the core, spread
# over the cells by their area.
set MACRO_POWER 6.84e-3
set LOGIC_POWER 20.6e-3
set IR_LIMIT_PCT 2.4

# drop maps: bin size (um) and the layers drawn
set IR_MAP_BIN 2.0
set IR_MAP_LAYERS {M4 M5 M6 M7 M8 M9}

# the macro's own Liberty power at the workload, inside MACRO_POWER
set MACRO_LIBERTY_POWER 5.04e-3
