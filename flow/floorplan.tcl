# Koshi-IEX floorplan

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/floorplan.tcl
source $FLOW_DIR/macros.tcl

# read netlist
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $DESIGN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $FLOW_DIR/clocks.tcl
source $FLOW_DIR/clock_mux.tcl

# measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $MACRO_MASTER} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 12} {
  error "expected 12 $MACRO_MASTER macros, found [llength $macros]"
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# check the fixed core against the row pairs and the site and track grid
set site [find_site $SITE]
set site_w [$site getWidth]
set row_h [$site getHeight]
set x_step [expr {$site_w * [um $MACRO_GRID_X] / [gcd $site_w [um $MACRO_GRID_X]]}]
set y_step [expr {2 * $row_h}]
set core_w [um $CORE_WIDTH]
set core_h [um $CORE_HEIGHT]
if {$core_w % $x_step != 0 || $core_h % $y_step != 0} {
  error "core $CORE_WIDTH x $CORE_HEIGHT um is off the [dbu_to_um $x_step] x [dbu_to_um $y_step] um grid"
}
set margin_x [um $CORE_MARGIN_X]
set margin_y [um $CORE_MARGIN_Y]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
initialize_floorplan -site $SITE \
  -die_area [list 0 0 [dbu_to_um $die_w] [dbu_to_um $die_h]] \
  -core_area [list [dbu_to_um $margin_x] [dbu_to_um $margin_y] \
    [dbu_to_um [expr {$margin_x + $core_w}]] [dbu_to_um [expr {$margin_y + $core_h}]]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
puts [format "core %.3f x %.3f um, utilization %.1f%%" [dbu_to_um $core_w] [dbu_to_um $core_h] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_w / $core_h}]]

# place macro columns
set macro_master [[ord::get_db] findMaster $MACRO_MASTER]
set macro_w [$macro_master getWidth]
set macro_h [$macro_master getHeight]
set gap [um $MACRO_STACK_GAP]
set column_h [expr {3 * $macro_h + 2 * $gap}]
set column_lly [expr {$core_lly + ($core_h - $column_h) / 2}]
set pitch [um $MACRO_COLUMN_PITCH]
set column_x(0,outer) $core_llx
set column_x(0,inner) [expr {$core_llx + $pitch}]
set column_x(1,outer) [expr {$core_urx - $macro_w}]
set column_x(1,inner) [expr {$core_urx - $macro_w - $pitch}]
set column_orient(0,outer) MY
set column_orient(0,inner) R0
set column_orient(1,outer) R0
set column_orient(1,inner) MY
set placed {}
foreach inst $macros {
  set name [$inst getName]
  set role [macro_role $name]
  if {![dict exists $MACRO_SLOTS $role]} {
    error "macro $name has no slot (role '$role')"
  }
  if {$role in $placed} {
    error "two macros take the slot $role"
  }
  lappend placed $role
  lassign [dict get $MACRO_SLOTS $role] cluster column slot
  set x [snap_down $column_x($cluster,$column) $core_llx $x_step]
  set y [expr {$column_lly + (2 - $slot) * ($macro_h + $gap)}]
  set y [snap_row_track $y $core_lly $row_h [um $MACRO_GRID_Y]]
  place_macro -macro_name $name -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -orientation $column_orient($cluster,$column) -exact
  $inst setPlacementStatus FIRM
  puts "macro $name as $role at [dbu_to_um $x] [dbu_to_um $y] $column_orient($cluster,$column)"
}

# Reserve the M7 bands for the load-store buses beside the macro columns,
# so that M7 power straps can come down onto the macros. An outer column
# has one band on its inner side, an inner column one on each side, and
# the six bands share the buses' M7 tracks equally. A band loses a
# track at each edge to the spacing from the block's own wires, so each
# band is two tracks wider than its share.
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  dict set columns [$box xMin] [list [$box xMin] [$box xMax]]
}
set columns [lmap {key column} [lsort -integer -stride 2 -index 0 $columns] {set column}]
if {[llength $columns] != 4} {
  error "expected 4 macro columns, found [llength $columns]"
}
set m7_pitch [[[ord::get_db_tech] findLayer M7] getPitch]
set band_tracks [expr {int(ceil($M7_BAND_BUS_TRACKS / 6.0)) + 2}]
set band_w [expr {$band_tracks * $m7_pitch}]
set band_gap [um $M7_BAND_GAP]
set bands {}
foreach column $columns side {east both both west} {
  lassign $column x1 x2
  if {$side in {west both}} {
    lappend bands [list [expr {$x1 - $band_gap - $band_w}] [expr {$x1 - $band_gap}]]
  }
  if {$side in {east both}} {
    lappend bands [list [expr {$x2 + $band_gap}] [expr {$x2 + $band_gap + $band_w}]]
  }
}
set m7 [[ord::get_db_tech] findLayer M7]
set band_total 0
foreach band $bands {
  lassign $band x1 x2
  if {$x2 - $x1 > [um $M7_BAND_MAX_WIDTH]} {
    error "M7 band of [dbu_to_um [expr {$x2 - $x1}]] um is wider than $M7_BAND_MAX_WIDTH um"
  }
  odb::dbObstruction_create $block $m7 $x1 0 $x2 $die_h
  incr band_total [expr {$x2 - $x1}]
  puts "M7 band from [dbu_to_um $x1] to [dbu_to_um $x2] um"
}
puts [format "M7 bands cover %.1f%% of the width" [expr {100.0 * $band_total / $die_w}]]

# cut rows around the macros, leaving pin channels, and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_MASTER -endcap_master $TAP_MASTER \
  -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# find the columns' edges
set die_mid [expr {$die_w / 2}]
set halo_x [um $MACRO_HALO_X]
set outer_west $core_llx
set inner_west_x1 $die_mid
set inner_west_x2 $core_llx
set inner_east_x1 $core_urx
set inner_east_x2 $die_mid
set outer_east $core_urx
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] - $core_llx < $halo_x} {
    set outer_west [expr {max($outer_west, [$box xMax])}]
  } elseif {$core_urx - [$box xMax] < $halo_x} {
    set outer_east [expr {min($outer_east, [$box xMin])}]
  } elseif {[$box xMax] < $die_mid} {
    set inner_west_x1 [expr {min($inner_west_x1, [$box xMin])}]
    set inner_west_x2 [expr {max($inner_west_x2, [$box xMax])}]
  } else {
    set inner_east_x1 [expr {min($inner_east_x1, [$box xMin])}]
    set inner_east_x2 [expr {max($inner_east_x2, [$box xMax])}]
  }
}

proc bus_bits {port from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Spread ports evenly over a stretch of the north or south edge, one pin
# each on a free track of the layer, in the order given.
proc spread_pins {names edge from to layer} {
  global die_h
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [lsort -integer [$grid getGridX]]
  set step [expr {double($to - $from) / [llength $names]}]
  set y [expr {$edge eq "top" ? $die_h : 0}]
  set index 0
  set last -1
  foreach name $names {
    set x [expr {round($from + ($index + 0.5) * $step)}]
    set track [lsearch -sorted -integer -bisect $tracks $x]
    while {$track <= $last} {
      incr track
    }
    set last $track
    place_pin -pin_name $name -layer $layer -location [list [dbu_to_um [lindex $tracks $track]] [dbu_to_um $y]] \
      -force_to_die_boundary
    incr index
  }
}

# Dispatch north, slots 0 and 1 west of the clock and reset and 2 and 3 east,
# over the queue and a little beyond.
set centre_gap [um 2.0]
set dispatch_half [expr {round($die_w * $DISPATCH_PIN_SHARE / 2)}]
set west_slots {}
set east_slots {}
for {set slot 0} {$slot < 4} {incr slot} {
  set names [concat [list "disp_valid\[$slot\]"] [bus_bits disp_uop [expr {96 * $slot}] 96]]
  if {$slot < 2} {
    lappend west_slots {*}$names
  } else {
    lappend east_slots {*}$names
  }
}
spread_pins $west_slots top [expr {$die_mid - $dispatch_half}] [expr {$die_mid - $centre_gap}] $PIN_LAYER_V
spread_pins [concat [bus_bits disp_credit 0 2] {clk rst_n} [bus_bits disp_credit 2 1]] top \
  [expr {$die_mid - $centre_gap}] [expr {$die_mid + $centre_gap}] $PIN_LAYER_V
spread_pins $east_slots top [expr {$die_mid + $centre_gap}] [expr {$die_mid + $dispatch_half}] $PIN_LAYER_V

# Results and completion south under their cluster's datapath, lanes in
# order from west to east, and the load ports between the inner columns.
proc lane_ports {lane} {
  set names {}
  foreach {port width} {res_valid 1 res_tag 8 res_data 64 cmp_valid 1 cmp_rob 8 cmp_status 2} {
    lappend names {*}[bus_bits $port [expr {$lane * $width}] $width]
  }
  return $names
}
proc load_ports {port} {
  return [concat [bus_bits ld_valid $port 1] [bus_bits ld_tag [expr {8 * $port}] 8] \
    [bus_bits ld_data [expr {64 * $port}] 64]]
}
set inset [um $PIN_EDGE_INSET]
foreach {lane x1 x2} [list 0 $outer_west $inner_west_x1 2 $inner_east_x2 $outer_east] {
  set x1 [expr {$x1 + $inset}]
  set x2 [expr {$x2 - $inset}]
  set mid [expr {($x1 + $x2) / 2}]
  spread_pins [lane_ports $lane] bottom $x1 $mid $PIN_LAYER_V
  spread_pins [lane_ports [expr {$lane + 1}]] bottom $mid $x2 $PIN_LAYER_V
}
set x1 [expr {$inner_west_x2 + $inset}]
set x2 [expr {$inner_east_x1 - $inset}]
set mid [expr {($x1 + $x2) / 2}]
spread_pins [load_ports 0] bottom $x1 $mid $PIN_LAYER_V
spread_pins [load_ports 1] bottom $mid $x2 $PIN_LAYER_V

# register port and test west, clear of the macro column
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
proc ports_matching {pattern} {
  global ports
  return [lsearch -all -inline -regexp $ports $pattern]
}
# Place the west edge's pins where the chip has them. The register port sits
# below the macro column and the test pins above it, as release 1.2's pin
# placer left them; the pin list holds those places, so that a new netlist
# keeps every pin where it was. A taller outline moves the pins that lay in
# the upper half of outline A's die up by the difference in height, so that
# they keep their order and spacing and stay above the macro column.
set west_pins {}
set pin_list [open $WEST_PIN_LIST]
while {[gets $pin_list line] >= 0} {
  if {[regexp {^pin (\S+) \S+ signal west (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x1 y1 x2 y2]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "west pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    if {($y1 + $y2) / 2 > [dbu_to_um $die_h] / 2 - $WEST_PIN_UPPER_SHIFT / 2} {
      set y1 [expr {$y1 + $WEST_PIN_UPPER_SHIFT}]
      set y2 [expr {$y2 + $WEST_PIN_UPPER_SHIFT}]
    }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2]
    $bpin setPlacementStatus "FIRM"
    lappend west_pins $name
  }
}
close $pin_list
set expected [ports_matching {^(reg_|test_|scan_)}]
if {[lsort $west_pins] ne [lsort $expected]} {
  error "west pins: the pin list places [llength $west_pins] pins, the netlist has [llength $expected] on the west edge"
}
puts "west pins: [llength $west_pins] placed from $WEST_PIN_LIST"

# swap flops for scan flops
source $FLOW_DIR/scan_swap.tcl

# record sizes
set report [open $BUILD_DIR/reports/floorplan.rpt w]
puts $report [format "core_width_um %.3f" [dbu_to_um $core_w]]
puts $report [format "core_height_um %.3f" [dbu_to_um $core_h]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_w / $core_h}]]
close $report

write_stage 1_floorplan
