# Finishing settings

# Fill every row without decap cells, which can break spacing to the wires.
# The placer fills beside each cell with the filler of its own threshold.
set FILL_CELLS {}
foreach vt {R L SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# cell layouts for the merge
set GDS_FILES [list \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds \
  $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds]
set LAYER_TECH $PLATFORM_DIR/KLayout/asap7.lyt

# The PDK ships no layout for the register file, so its cell stays empty.
set GDS_ALLOW_EMPTY {fakeregfile_.*}
