# Finishing settings

# fill every row, without decap cells, which can break spacing to the wires
set FILL_CELLS {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# cell layouts for the merge
set GDS_FILES [list \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds]
set LAYER_TECH $PLATFORM_DIR/KLayout/asap7.lyt

# The PDK ships no layout for the register file, so its cell stays empty.
set GDS_ALLOW_EMPTY {fakeregfile_.*}
