# Hand-off view settings

# the functional mode describes the block to the top
set VIEW_SDC constraints/func.sdc
set VIEW_SDC_COPIES {constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/flow.sdc}

# extraction rules and the top layers' resistance, which the PDK's tables lack
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
set TOP_LAYER_RC {M8 8.4e-3 M9 8.9e-3}
