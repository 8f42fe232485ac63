# Routing settings

# corners loaded for repair and reports
set ROUTE_CORNERS {slow fast}

# global route: share of tracks held back on every signal layer
set ROUTE_LAYER_ADJUSTMENT 0.25

# Detailed routing starts only with no overflow and setup missed by no more
# than this after repair on the global routes. The queue's wakeup loop misses
# by about 50 ps there, in the crowded middle third.
set ROUTE_SETUP_LIMIT -60

# antenna diodes, none in the PDK
set DIODE_CELL ""

# detailed route
set ROUTE_END_ITERATION 64
set ROUTE_SEED 0
