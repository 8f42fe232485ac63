# Routed delays for the netlist simulations

set FLOW_DIR [file normalize [file join [file dirname [info script]] .. flow]]
source $FLOW_DIR/settings/common.tcl
set corner $::env(SDF_CORNER)
set_thread_count $::env(SDF_THREADS)

# read the kit and the final layout
puts "sdf: reading $::env(SDF_DEF) with the $corner libraries"
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
  read_lef $lef
}
read_lef $MACRO_LEF
foreach lib [set [string toupper $corner]_LIBS] {
  read_liberty $lib
}
read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)

# The delays do not depend on the mode, so only the port drivers and loads are set.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# write the delays
write_sdf -divider . -digits 2 -no_timestamp $::env(SDF_OUT)
puts "sdf: $corner delays of [llength [get_cells *]] instances in $::env(SDF_OUT)"
