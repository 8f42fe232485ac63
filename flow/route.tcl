# Koshi-IEX routing

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/route.tcl
read_stage 4_cts $ROUTE_CORNERS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# route globally
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_LAYER_ADJUSTMENT
global_route -congestion_report_file $BUILD_DIR/reports/congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $BUILD_DIR/reports/5_global_route_timing.rpt
repair_design

# Repair setup and hold, legalize and reroute the changed nets, in rounds.
# The hold buffers of one round and the reroute can cost setup that the next
# round wins back. A hook may open each round as a trial and take back a
# round that leaves setup worse, which a crowded layout's reroute can do.
proc begin_round {} {
}
proc end_round {before after} {
  return 1
}
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}
for {set round 1} {$round <= $ROUTE_REPAIR_ROUNDS} {incr round} {
  set before [worst_slack -max]
  begin_round
  repair_timing -setup
  repair_hold_with_delay_cells -hold_margin $ROUTE_HOLD_MARGIN
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {![end_round $before [worst_slack -max]]} {
    puts "route: repair round $round taken back"
    break
  }
  puts "route: repair round $round"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  if {[worst_slack -max] >= 0} {
    break
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  > $BUILD_DIR/reports/5_global_route_repaired_timing.rpt

set setup [worst_slack -max]
if {$setup < $ROUTE_SETUP_LIMIT} {
  error "route: setup misses by [format %.1f $setup] ps on the global routes, more than [expr {-$ROUTE_SETUP_LIMIT}] ps"
}

# check antennas, and repair them where the PDK has a diode
check_antennas -report_file $BUILD_DIR/reports/antenna_global.rpt
if {$DIODE_CELL ne ""} {
  repair_antennas $DIODE_CELL -ratio_margin 30
}

# route in detail
detailed_route -output_drc $BUILD_DIR/reports/5_route_drc.rpt -droute_end_iter $ROUTE_END_ITERATION \
  -or_seed $ROUTE_SEED -verbose 1
check_antennas -report_file $BUILD_DIR/reports/antenna.rpt
check_macros
check_supplies
write_stage 5_route

# time the routed layout, after writing, since extraction drops the router's patches
dict for {layer resistance} $TOP_LAYER_RC {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $BUILD_DIR/5_route.spef
read_spef $BUILD_DIR/5_route.spef
set report $BUILD_DIR/reports/5_route_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
