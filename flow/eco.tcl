# Koshi-IEX routed ECO

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/route.tcl
source $FLOW_DIR/settings/eco.tcl

# One round per mode, each in a session of its own: the flow's constraints
# first, then the shift and capture modes, whose test_clk budgets at the
# register port the flow's constraints do not hold.
set round $::env(ECO_ROUND)
lassign [dict get $ECO_ROUNDS $round] start sdc
read_stage $start $ROUTE_CORNERS
set ::clock_tree_built 1
if {$sdc ne ""} {
  set ::env(FLOW_SDC) $sdc
}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
dict for {layer resistance} $TOP_LAYER_RC {
  set_layer_rc -layer $layer -resistance $resistance
}

# Time every corner on the extracted wires, read back from the SPEF, since
# the timer keeps its estimates until then.
proc time_extracted {name} {
  global EXTRACTION_RULES BUILD_DIR ROUTE_CORNERS
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $BUILD_DIR/$name.spef
  foreach corner $ROUTE_CORNERS {
    read_spef -corner $corner $BUILD_DIR/$name.spef
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, setup tns %.1f ps" $name $setup $hold [total_negative_slack -max]]
  return [list $setup $hold]
}

# time the routed layout
lassign [time_extracted ${round}_before] setup hold
if {$setup >= $ECO_SETUP_MARGIN && $hold >= $ECO_HOLD_MARGIN} {
  puts "eco: nothing to repair"
  write_stage $round
} else {
  # note every cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires
  global_route -start_incremental
  if {$setup < $ECO_SETUP_MARGIN} {
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_buffer_removal -skip_cell_moves
  }
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN

  # Legalize with the unchanged cells locked, so that only new and resized
  # cells move and the other wires stay.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  puts "eco: [llength $changed] cells new or resized"

  # reroute the nets of changed cells
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $BUILD_DIR/reports/${round}_drc.rpt -droute_end_iter $ROUTE_END_ITERATION \
    -or_seed $ROUTE_SEED -verbose 1
  check_antennas -report_file $BUILD_DIR/reports/antenna_${round}.rpt
  check_macros
  check_supplies
  write_stage $round

  # time the repaired layout
  time_extracted $round
  set report $BUILD_DIR/reports/${round}_timing.rpt
  report_checks -path_delay max -group_path_count 5 > $report
  report_checks -path_delay min -group_path_count 5 >> $report
}
