# Routed ECO settings

# slack that the repair on extracted wires aims for
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN 0
