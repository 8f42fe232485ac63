# Floorplan IR settings

# bumps: VDD and VSS alternate on a square grid centred on the core
set BUMP_PITCH 50.0
set BUMP_PAD 16.0

# supply at the power corner
set SUPPLY_VOLTAGE 0.7

# Logic power is an estimate until a workload runs: a flat density over the
# core, spread over the cells by their area. The macro models carry no power.
set LOGIC_POWER_DENSITY 3.0
set MACRO_POWER 1.8e-3
set IR_POWER_SCALE 1.25
set IR_LIMIT_PCT 3.0

# The PDK's extraction rules give M8 and M9 a resistance that its tables lack.
set TOP_LAYER_RC {M8 8.4e-3 M9 8.9e-3}

# quick placement for the cell currents
set IR_PLACE_DENSITY 0.6
