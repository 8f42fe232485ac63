# Koshi-IEX corner views

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/views.tcl
set_thread_count $VIEW_THREADS
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views $BUILD_DIR/reports
read_stage 6_final [list $corner]

# Drop the port drivers from the constraints, since a timing model would
# count the driver's delay into every arc from a port. Both corner sessions
# write the same file, so each writes a copy of its own and renames it.
set source [open $VIEW_SDC]
set sdc $views/$DESIGN.sdc
set target [open $sdc.$corner w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
file rename -force $sdc.$corner $sdc

# extract the routed layout
puts "views: $corner extraction"
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $views/${DESIGN}_$corner.spef
read_spef $views/${DESIGN}_$corner.spef

# time it in the functional mode
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
set report $BUILD_DIR/reports/6_final_$corner.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
puts "views: $corner worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# write the timing model
write_timing_model -corner $corner -library_name ${DESIGN}_$corner $views/${DESIGN}_$corner.lib
puts "views: $corner written"
