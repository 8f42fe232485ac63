# Power grid settings

# rails and lower straps as the PDK's stock grid
set RAIL_WIDTH 0.018
set M5_STRAP {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set M6_STRAP {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# denser M5 straps over the macros, whose rails are on M4
set MACRO_M5_STRAP {width 0.12 pitch 2.16 offset 0.54}
set MACRO_GRID_HALO 1.0

# via stacks on M7 between the bands
set M7_STRAP_WIDTH 0.544
set M7_STRAP_PITCH 5.4
set M7_BAND_CLEARANCE 0.5

# Top straps carry power only, at the width that the rule deck is known to pass.
set M8_STRAP {width 1.6 pitch 6.0 offset 1.0}
set M9_STRAP {width 1.6 pitch 6.0 offset 1.0}

# Via arrays above M6 keep the cut spacing that the rule deck wants.
set CUT_PITCH_M6_M7 0.08
set CUT_PITCH_M7_M8 0.08
set CUT_PITCH_M8_M9 0.114
