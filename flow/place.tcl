# Koshi-IEX placement

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/place.tcl
read_stage 2_pdn
read_constraints

# place once to stitch the chains by location
global_placement -skip_io -density $STITCH_PLACE_DENSITY
source $FLOW_DIR/scan_stitch.tcl

# buffer the ports
buffer_ports

# place for timing
global_placement -timing_driven -density $PLACE_DENSITY
source $FLOW_DIR/spares.tcl
estimate_parasitics -placement

# repair slew, load and fanout
repair_design
detailed_placement

# Hold the spare islands where they were legalized. The repair after the
# clock tree places cells again for shorter wires, and it took one island
# 27 um away, so that a register lay 27.6 um from the nearest.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# end each chain on a flop with a reset, then write the chain file
source $FLOW_DIR/scan_ends.tcl

# check the placed layout
check_macros
check_placement -verbose
check_supplies
check_constrained
estimate_parasitics -placement

# report the loops and the whole
set report $BUILD_DIR/reports/3_place_timing.rpt
file delete $report
foreach {name from to} $LOOP_REPORTS {
  exec echo "loop $name" >> $report
  report_checks -path_delay max -group_path_count $PATH_COUNT -format full_clock_expanded \
    -from [get_cells $from] -to [get_cells $to] -fields {slew cap fanout} >> $report
}
report_checks -path_delay max -group_path_count $PATH_COUNT >> $report
report_checks -path_delay min -group_path_count $PATH_COUNT >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns
report_design_area

write_stage 3_place
write_verilog $BUILD_DIR/3_place.v
