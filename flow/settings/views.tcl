# Hand-off view settings

set VIEW_THREADS 4

# the functional mode describes the block to the top
set VIEW_SDC constraints/func.sdc
set VIEW_SDC_COPIES {constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/flow.sdc}

# The PDK's via resistances in ohms, as its parasitics estimate gives them.
# Its extraction rules carry none.
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
set VIA_RESISTANCE {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# abstract: the layer of the bands kept for the top's buses, and of the supply pins
set BAND_LAYER M7
set SUPPLY_PIN_LAYER M9
