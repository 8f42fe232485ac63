# Routing settings

# corners loaded for repair and reports
set ROUTE_CORNERS {slow fast}

# global route: share of tracks held back on every signal layer
set ROUTE_LAYER_ADJUSTMENT 0.25

# Detailed routing starts only with no overflow and setup missed by no more
# than this after repair on the global routes. Extraction after detailed
# routing has read 34 to 62 ps better than the global-route estimate on the
# grid with the bands beside the macro columns (+7.9 to +42.1 ps and -44.1 to
# +17.6 ps on two layouts), and the ECO stage repairs what is left.
set ROUTE_SETUP_LIMIT -50

# rounds of repair and reroute on the global routes, and the setup that a
# round may lose before it is taken back: on a crowded layout one round took
# the worst slack from -47 to -135 ps, while on others a round that lost 10 ps
# was won back by the next; on the first layout with the macro gates one
# took it from -52 to -99 ps and the next two to -16 and -20 ps
set ROUTE_REPAIR_ROUNDS 3
set ROUTE_ROUND_SETUP_LOSS 60

# Hold repair on the global routes aims just under zero, so that ends that
# meet hold narrowly get no cell here. Padded for coupling at margin 0, they
# took 2,052 cells on release 1.2's layout, and the routed ECO pads those
# that miss the block margin on extracted wires.
set ROUTE_HOLD_MARGIN -0.1

# antenna diodes, none in the PDK
set DIODE_CELL ""

# detailed route
set ROUTE_END_ITERATION 64
set ROUTE_SEED 0

# extraction rules and the top layers' resistance, which the PDK's tables lack
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
set TOP_LAYER_RC {M8 8.4e-3 M9 8.9e-3}

# a trial's settings, read last
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
  source $::env(TRIAL_SETTINGS)
}
