# Koshi-IEX finish

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/finish.tcl
read_stage 5_eco

# fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_macros
check_supplies

# write the final database and netlist
write_stage 6_final
write_verilog -remove_cells $FILL_CELLS $BUILD_DIR/6_final.v

# merge the cell layouts
set lefs [concat [list $TECH_LEF] $CELL_LEFS [list $MACRO_LEF]]
exec klayout -zz -r $FLOW_DIR/gds_merge.py -rd def=$BUILD_DIR/6_final.def -rd gds=$BUILD_DIR/6_final.gds \
  -rd lyt=$LAYER_TECH -rd lefs=$lefs -rd cells=$GDS_FILES -rd allow_empty=$GDS_ALLOW_EMPTY >@ stdout 2>@ stderr
