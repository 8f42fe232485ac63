# Floorplan IR drop

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/ir.tcl
read_stage 2_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $PLATFORM_DIR/setRC.tcl
dict for {layer resistance} $TOP_LAYER_RC {
  set_layer_rc -layer $layer -resistance $resistance
}

# spread the cells for their currents
global_placement -density $IR_PLACE_DENSITY -skip_io
detailed_placement

# give each cell its share of the logic power, each macro its own
set core [$block getCoreArea]
set core_area_mm2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu * 1e-6}]
set logic_power [expr {$LOGIC_POWER_DENSITY * $core_area_mm2}]
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$IR_POWER_SCALE * $logic_power * $share}]
}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$IR_POWER_SCALE * $MACRO_POWER}]
}
set total_power [expr {$IR_POWER_SCALE * ($logic_power + [llength $macros] * $MACRO_POWER)}]
puts [format "IR power: logic %.1f mW, macros %.1f mW, times %.2f gives %.1f mW" \
  [expr {1e3 * $logic_power}] [expr {1e3 * [llength $macros] * $MACRO_POWER}] $IR_POWER_SCALE [expr {1e3 * $total_power}]]

# lay the bump sites over the core
set pitch [um $BUMP_PITCH]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set die [$block getDieArea]
set bumps {}
for {set i -8} {$i <= 8} {incr i} {
  for {set j -8} {$j <= 8} {incr j} {
    set x [expr {$centre_x + $pitch / 2 + $i * $pitch}]
    set y [expr {$centre_y + $pitch / 2 + $j * $pitch}]
    if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
      continue
    }
    set net [expr {($i + $j) % 2 == 0 ? $POWER_NET : $GROUND_NET}]
    lappend bumps [list $net $x $y]
  }
}

# write the sources: one pad a bump, and points on the M9 straps under it
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [expr {[um $BUMP_PAD] / 2}]
set sources [open $BUILD_DIR/reports/bump_sources.toml w]
puts $sources "# Bump sites: M9 points under a $BUMP_PAD um landing pad"
foreach net_name [list $POWER_NET $GROUND_NET] {
  set volts [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  set vsrc [open $BUILD_DIR/reports/$net_name.vsrc w]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
  set points {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $net_name} {
      continue
    }
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" [dbu_to_um $x] [dbu_to_um $y] $BUMP_PAD $volts]
    puts "bump $net at [dbu_to_um $x] [dbu_to_um $y]"
    foreach strap [lsort -unique -integer $straps] {
      if {abs($strap - $x) > $half_pad} {
        continue
      }
      foreach dy {-6 -2 2 6} {
        set point_y [expr {$y + [um $dy]}]
        if {$point_y > [$core yMin] && $point_y < [$core yMax]} {
          lappend points [format {["M9", %.3f, %.3f]} [dbu_to_um $strap] [dbu_to_um $point_y]]
        }
      }
    }
  }
  close $vsrc
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# solve each rail
set report [open $BUILD_DIR/reports/ir_floorplan.rpt w]
puts $report [format "power_mw %.2f (%.2f times the estimate)" [expr {1e3 * $total_power}] $IR_POWER_SCALE]
puts $report "bumps [llength $bumps], pitch $BUMP_PITCH um, pad $BUMP_PAD um"
set worst 0.0
foreach net_name [list $POWER_NET $GROUND_NET] {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  analyze_power_grid -net $net_name -vsrc $BUILD_DIR/reports/$net_name.vsrc \
    -voltage_file $BUILD_DIR/reports/$net_name.voltage.csv
  set drop 0.0
  set csv [open $BUILD_DIR/reports/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      continue
    }
    set pin_drop [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE - $volts : $volts}]
    set drop [expr {max($drop, $pin_drop)}]
  }
  close $csv
  set percent [expr {100.0 * $drop / $SUPPLY_VOLTAGE}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% at %.2f times power, %.2f%% at the estimate" \
    $net_name [expr {1e3 * $drop}] $percent $IR_POWER_SCALE [expr {$percent / $IR_POWER_SCALE}]]
}

# note how far each macro column lies from a bump column
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {abs(($x - $centre_x - $pitch / 2) % $pitch)}]
  set offset [expr {min($offset, $pitch - $offset)}]
  puts $report [format "macro %s centre %.2f um, %.2f um from a bump column" [$inst getName] [dbu_to_um $x] [dbu_to_um $offset]]
}
puts $report [format "ir_drop_pct %.2f limit %.2f %s" $worst $IR_LIMIT_PCT [expr {$worst <= $IR_LIMIT_PCT ? "met" : "MISSED"}]]
close $report
puts "IR drop [format %.2f $worst]% at $IR_POWER_SCALE times power, limit $IR_LIMIT_PCT%"
