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

# size the core on whole row pairs and the site and track grid
set site [find_site $SITE]
set site_w [$site getWidth]
set row_h [$site getHeight]
set x_step [expr {$site_w * [um $MACRO_GRID_X] / [gcd $site_w [um $MACRO_GRID_X]]}]
set y_step [expr {2 * $row_h}]
set core_target [expr {($cell_area + $macro_area) / $CORE_UTILIZATION}]
set core_h [expr {sqrt($core_target / $CORE_ASPECT)}]
set core_h [expr {round($core_h * $dbu / $y_step) * $y_step}]
set core_w [expr {round($CORE_ASPECT * $core_h / $x_step) * $x_step}]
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

# reserve M7 bands for the buses above
set band_w [expr {int($die_w * $M7_BAND_SHARE / $M7_BAND_COUNT)}]
if {$band_w > [um $M7_BAND_MAX_WIDTH]} {
  error "M7 band of [dbu_to_um $band_w] um is wider than $M7_BAND_MAX_WIDTH um"
}
set m7 [[ord::get_db_tech] findLayer M7]
for {set band 0} {$band < $M7_BAND_COUNT} {incr band} {
  set centre [expr {$die_w * (2 * $band + 1) / (2 * $M7_BAND_COUNT)}]
  set x1 [expr {$centre - $band_w / 2}]
  odb::dbObstruction_create $block $m7 $x1 0 [expr {$x1 + $band_w}] $die_h
  puts "M7 band $band from [dbu_to_um $x1] um, [dbu_to_um $band_w] um wide"
}

# cut rows around the macros, leaving pin channels, and place taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_MASTER -endcap_master $TAP_MASTER \
  -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# pin regions by edge
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
proc ports_matching {pattern} {
  global ports
  return [lsearch -all -inline -regexp $ports $pattern]
}
proc lane_ports {lane} {
  set names {}
  foreach {port width} {res_valid 1 res_tag 8 res_data 64 cmp_valid 1 cmp_rob 8 cmp_status 2} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}
set die_mid [expr {$die_w / 2}]
set x_inner0 $core_llx
set x_inner1 $core_urx
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] < $die_mid} {
    set x_inner0 [expr {max($x_inner0, [$box xMax])}]
  } else {
    set x_inner1 [expr {min($x_inner1, [$box xMin])}]
  }
}
set column_top [expr {$column_lly + $column_h + [um $MACRO_HALO_Y]}]
set column_bottom [expr {$column_lly - [um $MACRO_HALO_Y]}]
proc span {edge from to} {
  return "$edge:[dbu_to_um $from]-[dbu_to_um $to]"
}

# dispatch north, clock and reset at its centre
set_io_pin_constraint -pin_names {clk rst_n} \
  -region [span top [expr {$die_mid - [um 1.5]}] [expr {$die_mid + [um 1.5]}]]
set_io_pin_constraint -pin_names [ports_matching {^disp_}] \
  -region [span top [expr {$die_w / 5}] [expr {4 * $die_w / 5}]]

# results and completion south under their cluster, loads between
set lane_w [expr {($x_inner0 - $core_llx) / 2}]
set_io_pin_constraint -pin_names [lane_ports 0] -region [span bottom $core_llx [expr {$core_llx + $lane_w}]]
set_io_pin_constraint -pin_names [lane_ports 1] -region [span bottom [expr {$core_llx + $lane_w}] $x_inner0]
set_io_pin_constraint -pin_names [lane_ports 2] -region [span bottom $x_inner1 [expr {$core_urx - $lane_w}]]
set_io_pin_constraint -pin_names [lane_ports 3] -region [span bottom [expr {$core_urx - $lane_w}] $core_urx]
set_io_pin_constraint -pin_names [ports_matching {^ld_}] -region [span bottom $x_inner0 $x_inner1]

# register port and test west, clear of the macro column
set_io_pin_constraint -pin_names [ports_matching {^reg_}] -region [span left 0 $column_bottom]
set_io_pin_constraint -pin_names [ports_matching {^(test_|scan_)}] -region [span left $column_top $die_h]
place_pins -hor_layers $PIN_LAYERS_H -ver_layers $PIN_LAYERS_V \
  -corner_avoidance $PIN_CORNER_AVOIDANCE -min_distance 2 -min_distance_in_tracks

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
