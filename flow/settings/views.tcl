# Hand-off view settings

set VIEW_THREADS 4

# the functional mode describes the block to the top
set VIEW_SDC constraints/func.sdc
set VIEW_SDC_COPIES {constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/flow.sdc}

# the PDK's extraction rules, which the sign-off extraction reads too
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules

# abstract: the layer of the bands kept for the top's buses, and of the supply pins
set BAND_LAYER M7
set SUPPLY_PIN_LAYER M9
