# Floorplan IR settings

# bump sites: flow/outlines

# supply at the power corner
set SUPPLY_VOLTAGE 0.7

# Sheet (ohm per square) and cut (ohm) resistances of the kit that the
# sign-off IR check solves with. The database's own values differ, and M8
# and M9 have none, so the drop would read about half.
set GRID_RESISTANCE {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}

# The grid is sized at 1.25 times release 1.4's power in the four-issue
# window, with 2.0 mW a macro added as the limits count it at 1 GHz, against
# the 3% limit of that case. In the window (run 27) each macro's Liberty
# power is 5.679 mW and the logic draws 29.40 mW, spread over the cells by
# their area; so 12 x 9.599 + 36.75 = 151.9 mW.
set MACRO_ADDED_POWER 2.0e-3
set IR_POWER_SCALE 1.25
set MACRO_POWER [expr {$IR_POWER_SCALE * (5.679e-3 + $MACRO_ADDED_POWER)}]
set LOGIC_POWER [expr {$IR_POWER_SCALE * 29.40e-3}]
set IR_LIMIT_PCT 3.0
# a lower limit for the stage's fault run
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set IR_LIMIT_PCT $::env(IR_LIMIT_PCT)
}

# drop maps: bin size (um) and the layers drawn
set IR_MAP_BIN 2.0
set IR_MAP_LAYERS {M4 M5 M6 M7 M8 M9}
