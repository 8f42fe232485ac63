# Koshi-IEX routed ECO

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/route.tcl
source $FLOW_DIR/settings/eco.tcl

# One round per mode, each in a session of its own, in the order that the
# settings give. A round repairs either every end or the scan-in pins alone.
set round $::env(ECO_ROUND)
lassign [dict get $ECO_ROUNDS $round] start sdc repair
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

# Repair steps of the general rounds. Only the ends that miss the margin
# should be padded, since in capture many ends that meet it are functional
# paths, and the clock tree that all modes share should stay as built. A hook
# may give these steps the router's own options for that.
proc repair_setup_step {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal
}
proc repair_hold_step {margin} {
  repair_hold_with_delay_cells -hold_margin $margin
}
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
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

# Legalize the given cells with every other cell locked, so that the other
# wires stay, then route the nets of the given cells again.
proc place_and_route {changed} {
  global BUILD_DIR ROUTE_END_ITERATION ROUTE_SEED round
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# Return the pins that the shift round pads: the SI pin of every scan flop,
# and every pin that a port of the round's list reaches through buffers and
# inverters alone.
proc scan_in_pins {} {
  global ECO_SHIFT_PORTS
  set pins [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  foreach port [get_ports $ECO_SHIFT_PORTS] {
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $pins]
}

# time the routed layout
lassign [time_extracted ${round}_before] setup hold
if {$setup >= $ECO_SETUP_MARGIN && $hold >= $ECO_HOLD_MARGIN} {
  puts "eco: nothing to repair"
  write_stage $round
  file copy -force $BUILD_DIR/${round}_before.spef $BUILD_DIR/$round.spef
} elseif {$repair eq "scan_in"} {
  # Pad each scan-in pin that misses the hold margin with hold cells placed
  # at its flop. The repair command takes no list of ends, so the cells are
  # counted here on the timer, which sees the new nets without wires, and
  # every pass is checked again on the extracted wires.
  set pins [scan_in_pins]
  puts "eco: [llength $pins] scan-in pins"
  for {set pass 1} {$pass <= $ECO_SCAN_IN_PASSES} {incr pass} {
    set late {}
    foreach pin $pins {
      if {[get_property $pin slack_min] < $ECO_HOLD_MARGIN} {
        lappend late $pin
      }
    }
    puts "eco: pass $pass, [llength $late] scan-in pins under the hold margin"
    if {[llength $late] == 0} {
      break
    }

    # insert the hold cells
    global_route -start_incremental
    set added {}
    foreach pin $late {
      set count 0
      while {[get_property $pin slack_min] < $ECO_HOLD_MARGIN + $ECO_SCAN_IN_EXTRA} {
        if {[incr count] > $ECO_SCAN_IN_CELLS} {
          error "eco: [get_full_name $pin] still misses hold after $ECO_SCAN_IN_CELLS hold cells"
        }
        set buffer [insert_buffer -buffer_cell $ECO_HOLD_CELL -load_pins $pin \
          -buffer_name scan_hold -net_name scan_hold_net]
        lappend added [$block findInst [get_name $buffer]]
      }
    }

    place_and_route $added
    time_extracted ${round}_pass$pass
  }
  set remaining 0
  foreach pin $pins {
    if {[get_property $pin slack_min] < $ECO_HOLD_MARGIN} {
      incr remaining
    }
  }
  puts "eco: $remaining scan-in pins under the hold margin after repair"
  check_antennas -report_file $BUILD_DIR/reports/antenna_${round}.rpt
  check_macros
  check_supplies
  write_stage $round
  time_extracted $round
} else {
  # note every cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires
  global_route -start_incremental
  if {$setup < $ECO_SETUP_MARGIN} {
    repair_setup_step $ECO_SETUP_MARGIN
  }
  repair_hold_step $ECO_HOLD_MARGIN

  # legalize and route the new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  place_and_route $changed
  check_antennas -report_file $BUILD_DIR/reports/antenna_${round}.rpt
  check_macros
  check_supplies
  write_stage $round
  time_extracted $round
}

# report the round's worst paths
set report $BUILD_DIR/reports/${round}_timing.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
