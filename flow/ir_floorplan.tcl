# Floorplan IR drop

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/ir.tcl
# The sign-off's solver reads the layout as DEF, so this stage does too.
set def $BUILD_DIR/3_place.def
if {[info exists ::env(IR_DEF)]} {
  set def $::env(IR_DEF)
}
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS [list $MACRO_LEF]] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set out $BUILD_DIR/reports
if {[info exists ::env(IR_OUT)]} {
  set out $::env(IR_OUT)
}
file mkdir $out

# use the kit's sheet and cut resistances
dict for {layer ohms} $GRID_RESISTANCE {
  [$tech findLayer $layer] setResistance $ohms
}

# sort the instances
set cells {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst
  }
}

# Give each cell its power: from a power report where one is given,
# else the logic power spread by cell area. Macros draw their workload
# figure at their centre, as the sign-off check counts them.
set total_power 0.0
if {[info exists ::env(IR_POWER)]} {
  set report [open $::env(IR_POWER)]
  gets $report
  set given {}
  while {[gets $report line] >= 0} {
    set fields [split $line "\t"]
    dict set given [lindex $fields 0] [lindex $fields 5]
  }
  close $report
  foreach inst [concat $cells $macros] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $given $name]} {
      set power [dict get $given $name]
    }
    if {[[$inst getMaster] isBlock]} {
      set power [expr {$power + $MACRO_ADDED_POWER}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_power [expr {$total_power + $power}]
  }
} else {
  set powers [open $out/instances.tsv w]
  puts $powers "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $cells {
    set master [$inst getMaster]
    set power [expr {$LOGIC_POWER * [$master getWidth] * [$master getHeight] / $cell_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    puts $powers "[string map {\\ {}} [$inst getName]]\t[$master getName]\t0\t0\t0\t$power"
  }
  foreach inst $macros {
    set_pdnsim_inst_power -inst [$inst getName] -power $MACRO_POWER
    puts $powers "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t0\t0\t0\t$MACRO_POWER"
  }
  close $powers
  set total_power [expr {$LOGIC_POWER + [llength $macros] * $MACRO_POWER}]
}
puts [format "IR power: %.1f mW, %d macros" [expr {1e3 * $total_power}] [llength $macros]]

# lay the bump sites over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set pitch [um $BUMP_PITCH]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bumps {}
for {set i -8} {$i <= 8} {incr i} {
  for {set j -8} {$j <= 8} {incr j} {
    set x [expr {$centre_x + [um $BUMP_OFFSET_X] + $i * $pitch}]
    set y [expr {$centre_y + [um $BUMP_OFFSET_Y] + $j * $pitch}]
    if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
      continue
    }
    set net [expr {($i + $j) % 2 == 0 ? $POWER_NET : $GROUND_NET}]
    lappend bumps [list $net $x $y]
  }
}

# find the feed points: the M9 straps under each pad
set m9 [$tech findLayer M9]
set half_pad [expr {[um $BUMP_PAD] / 2}]
set points [dict create]
foreach net_name [list $POWER_NET $GROUND_NET] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  dict set points $net_name {}
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $net_name} {
      continue
    }
    puts "bump $net at [dbu_to_um $x] [dbu_to_um $y]"
    foreach strap $straps {
      lassign $strap strap_low strap_high
      set strap_x [expr {($strap_low + $strap_high) / 2}]
      if {abs($strap_x - $x) > $half_pad} {
        continue
      }
      set half [expr {($strap_high - $strap_low) / 2}]
      foreach dy $BUMP_POINT_OFFSETS {
        set point_y [expr {$y + [um $dy]}]
        if {$point_y > [$core yMin] && $point_y < [$core yMax]} {
          dict lappend points $net_name [list $strap_x $point_y $half]
        }
      }
    }
  }
}

# write the bump sites and the feed points for the sign-off configuration
foreach net_name [list $POWER_NET $GROUND_NET] {
  set volts [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  set vsrc [open $out/$net_name.vsrc w]
  foreach bump $bumps {
    lassign $bump net x y
    if {$net eq $net_name} {
      puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" [dbu_to_um $x] [dbu_to_um $y] $BUMP_PAD $volts]
    }
  }
  close $vsrc
}
set sources [open $out/bump_sources.toml w]
puts $sources "# Bump sites: M9 points under a $BUMP_PAD um landing pad"
dict for {net_name list} $points {
  set entries {}
  foreach point $list {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} [dbu_to_um $x] [dbu_to_um $y]]
  }
  puts $sources "sources.$net_name = \[[join $entries {, }]\]"
}
close $sources

# Feed each net at its points only: its M9 pins become plain straps, and
# a square of strap width at each point becomes the pin.
foreach net_name [list $POWER_NET $GROUND_NET] {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $net_name] {
    lassign $point x y half
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# solve each rail
set report [open $out/ir_floorplan.rpt w]
puts $report [format "power_mw %.2f" [expr {1e3 * $total_power}]]
puts $report "bumps [llength $bumps], pitch $BUMP_PITCH um, pad $BUMP_PAD um"
set worst 0.0
foreach net_name [list $POWER_NET $GROUND_NET] {
  set volts [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  foreach other [list $POWER_NET $GROUND_NET] {
    set_pdnsim_net_voltage -net $other -voltage [expr {$other eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  }
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  if {[info exists ::env(IR_SPICE)]} {
    write_pg_spice -net $net_name $out/$net_name.sp
  }

  # worst drop, and each macro's
  set drop 0.0
  set where ""
  set macro_drops {}
  set csv [open $out/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      error "unparsed line in $net_name.voltage.csv: $line"
    }
    set pin_drop [expr {abs($volts - $value)}]
    if {$pin_drop > $drop} {
      set drop $pin_drop
      set where [lrange $fields 0 4]
    }
    set name [string map {\\ {}} [lindex $fields 0]]
    if {[string match *u_ram $name]} {
      lappend macro_drops [list $name [expr {1e3 * $pin_drop}]]
    }
  }
  close $csv
  set percent [expr {100.0 * $drop / $SUPPLY_VOLTAGE}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% at %s" $net_name [expr {1e3 * $drop}] $percent [join $where]]
  foreach entry [lsort -real -decreasing -index 1 $macro_drops] {
    puts $report [format "%s macro %s %.2f mV" $net_name {*}$entry]
  }

  # drop maps by layer
  if {[info exists ::env(IR_MAPS)]} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop GridX $IR_MAP_BIN
    gui::set_heatmap IRDrop GridY $IR_MAP_BIN
    foreach layer $IR_MAP_LAYERS {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $out/$net_name.$layer.map.csv
    }
  }
}
puts $report [format "ir_drop_pct %.2f limit %.2f %s" $worst $IR_LIMIT_PCT [expr {$worst <= $IR_LIMIT_PCT ? "met" : "MISSED"}]]
close $report
puts "IR drop [format %.2f $worst]% at [format %.1f [expr {1e3 * $total_power}]] mW, limit $IR_LIMIT_PCT%"
if {$worst > $IR_LIMIT_PCT} {
  error "floorplan IR: drop [format %.2f $worst]% over the limit of $IR_LIMIT_PCT%"
}
