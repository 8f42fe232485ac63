# Koshi-IEX hand-off views

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/views.tcl
set corner $::env(VIEW_CORNER)
set views $BUILD_DIR/views
file mkdir $views
read_stage 6_final [list $corner]

# Drop the port drivers from the constraints, since a timing model would
# count the driver's delay into every arc from a port.
set source [open $VIEW_SDC]
set sdc $views/$DESIGN.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# time the routed layout
set ::clock_tree_built 1
source $PLATFORM_DIR/setRC.tcl
dict for {layer resistance} $TOP_LAYER_RC {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $views/${DESIGN}_$corner.spef
read_spef $views/${DESIGN}_$corner.spef
read_checked_sdc $sdc
set_propagated_clock [all_clocks]

# report
set report $BUILD_DIR/reports/6_final_$corner.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
puts "views: $corner worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
report_tns

# write the timing model
write_timing_model -corner $corner -library_name ${DESIGN}_$corner $views/${DESIGN}_$corner.lib

# abstract and copies
if {$corner eq "slow"} {
  # Drop the band blockages in this session only, or the abstract would
  # close the bands to the buses that they are kept for.
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$DESIGN.lef
  file copy -force $BUILD_DIR/6_final.gds $BUILD_DIR/6_final.v $BUILD_DIR/scan_chains.txt $views
  foreach file $VIEW_SDC_COPIES {
    file copy -force $file $views/[file tail $file]
  }
}
puts "views: $corner written"
