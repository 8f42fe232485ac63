# Power grid settings

# rails and lower straps as the PDK's stock grid
set RAIL_WIDTH 0.018
set M5_STRAP {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set M6_STRAP {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# dense M5 straps over the macros, whose rails are on M4, both nets at a 0.54 um step
set MACRO_M5_STRAP {width 0.12 pitch 1.08 offset 0.54}
set MACRO_GRID_HALO 1.0

# M6 and M7 straps over the macros, M7 with both nets at a 0.72 um step
set MACRO_M6_STRAP $M6_STRAP
set MACRO_M7_STRAP {width 0.544 spacing 0.176 pitch 1.44 offset 1.3}

# via stacks on M7 between the bands
set M7_STRAP_WIDTH 0.544
set M7_STRAP_PITCH 5.4
set M7_BAND_CLEARANCE 0.5

# Top straps carry power only, at the width that the rule deck is known to pass.
set M8_STRAP {width 2.0 pitch 6.0 offset 1.0}
set M9_STRAP {width 2.0 pitch 6.0 offset 1.0}

# Via arrays above M6 keep the cut spacing that the rule deck wants.
set CUT_PITCH_M6_M7 0.08
set CUT_PITCH_M7_M8 0.08
set CUT_PITCH_M8_M9 0.114
