# Spare cell islands

# read the settings, and a trial's override
source $FLOW_DIR/settings/floorplan.tcl
source $FLOW_DIR/settings/spares.tcl
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  puts "spares: settings overridden by $::env(SPARE_SETTINGS)"
  source $::env(SPARE_SETTINGS)
}
set block [ord::get_db_block]
set db [ord::get_db]

# stop on spares placed before
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the design"
  }
}

# read the rows as free intervals, keyed by their lower edge
set row_h 0
set site_w 0
set free [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orient [$box yMin] [$row getOrient]
  set row_h [[$row getSite] getHeight]
  set site_w [[$row getSite] getWidth]
}
set origin_x [[$block getCoreArea] xMin]

# Cut a box out of every row it covers.
proc cut_rows {x1 y1 x2 y2} {
  global free row_h
  dict for {y intervals} $free {
    if {$y + $row_h <= $y1 || $y >= $y2} {
      continue
    }
    set kept {}
    foreach interval $intervals {
      lassign $interval a b
      if {$b <= $x1 || $a >= $x2} {
        lappend kept $interval
        continue
      }
      if {$a < $x1} {
        lappend kept [list $a $x1]
      }
      if {$b > $x2} {
        lappend kept [list $x2 $b]
      }
    }
    dict set free $y $kept
  }
}

# cut the macros with their halos and any placement blockage
set halo_x [um $MACRO_HALO_X]
set halo_y [um $MACRO_HALO_Y]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    cut_rows [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    incr macros
  }
}
set blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  cut_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blockages
}

# The M7 bands are routing blockages only. They take no site, and an ECO
# routes below them on M2 to M6.
set bands 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr bands
  }
}
puts "spares: [dict size $free] row heights, $macros macros and $blockages placement blockages cut,\
  $bands M7 bands leave the sites free"

# share the island's cells among its rows, widest first
set cells {}
foreach {name master count level} $SPARE_MIX {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "spares: no master $master"
  }
  foreach pattern $DONT_USE {
    if {[string match $pattern $master]} {
      error "spares: $master is a dont_use cell"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${name}_$index $cell_master $level]
  }
}
lappend cells [list tie_high [$db findMaster $SPARE_TIE_HIGH] -]
lappend cells [list tie_low [$db findMaster $SPARE_TIE_LOW] -]
set row_widths [lrepeat $SPARE_ISLAND_ROWS 0]
set layout {}
foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend layout [concat $cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $cell 1] getWidth]}]
}
set island_w [tcl::mathfunc::max {*}$row_widths]
set island_w [expr {int(ceil(double($island_w) / $site_w)) * $site_w}]
set island_h [expr {$SPARE_ISLAND_ROWS * $row_h}]
puts "spares: [llength $cells] cells an island, [dbu_to_um $island_w] by [dbu_to_um $island_h] um"

# Return the lower left corner of the free island site whose centre is
# nearest to a point, or nothing when none lies within the snap limit.
proc island_site {x y} {
  global free row_h site_w origin_x island_w island_h SPARE_ISLAND_ROWS SPARE_SNAP_LIMIT
  set limit [um $SPARE_SNAP_LIMIT]
  set best ""
  set best_cost ""
  dict for {base intervals} $free {
    set dy [expr {abs($base + $island_h / 2 - $y)}]
    if {$dy > $limit} {
      continue
    }
    for {set row 1} {$row < $SPARE_ISLAND_ROWS} {incr row} {
      set above [expr {$base + $row * $row_h}]
      if {![dict exists $free $above]} {
        set intervals {}
        break
      }
      set common {}
      foreach first $intervals {
        foreach second [dict get $free $above] {
          set a [expr {max([lindex $first 0], [lindex $second 0])}]
          set b [expr {min([lindex $first 1], [lindex $second 1])}]
          if {$b > $a} {
            lappend common [list $a $b]
          }
        }
      }
      set intervals $common
    }
    foreach interval $intervals {
      lassign $interval a b
      set a [expr {$origin_x + (($a - $origin_x + $site_w - 1) / $site_w) * $site_w}]
      if {$b - $a < $island_w} {
        continue
      }
      set left [expr {$x - $island_w / 2}]
      set left [expr {$origin_x + (($left - $origin_x) / $site_w) * $site_w}]
      set left [expr {min(max($left, $a), $b - $island_w)}]
      set cost [expr {abs($left + $island_w / 2 - $x) + $dy}]
      if {$cost <= $limit && ($best eq "" || $cost < $best_cost)} {
        set best [list $left $base]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc island_centre {site} {
  global island_w island_h
  lassign $site x y
  return [list [expr {$x + $island_w / 2}] [expr {$y + $island_h / 2}]]
}

proc manhattan {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# lay the grid over the core
set core [$block getCoreArea]
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_w / double([um $SPARE_PITCH])))}]
set grid_rows [expr {int(ceil($core_h / double([um $SPARE_PITCH])))}]
set sites {}
set dropped 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $core_w / $columns)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * $core_h / $grid_rows)}]
    set site [island_site $x $y]
    if {$site eq ""} {
      incr dropped
    } else {
      lappend sites [list grid $site]
    }
  }
}
puts "spares: grid of $columns by $grid_rows points at [format %.2f [dbu_to_um [expr {$core_w / $columns}]]] by\
  [format %.2f [dbu_to_um [expr {$core_h / $grid_rows}]]] um, $dropped dropped with no free rows near"

# Add islands over each named hierarchy, on a grid centred on its cells'
# centroid, at each grid point whose square holds some of its cells.
foreach {prefix pitch least} $SPARE_REGIONS {
  set members {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      set box [$inst getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend members $point
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
  }
  if {[llength $members] == 0} {
    error "spares: no cell of the hierarchy $prefix"
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set step [um $pitch]
  set squares [dict create]
  foreach point $members {
    set key [list [expr {round(double([lindex $point 0] - $centre_x) / $step)}] \
      [expr {round(double([lindex $point 1] - $centre_y) / $step)}]]
    dict incr squares $key
  }
  set added 0
  set near 0
  dict for {key count} $squares {
    if {$count < $least} {
      continue
    }
    lassign $key i j
    set site [island_site [expr {$centre_x + $i * $step}] [expr {$centre_y + $j * $step}]]
    if {$site eq ""} {
      continue
    }
    set centre [island_centre $site]
    set clear 1
    foreach entry $sites {
      if {[manhattan $centre [island_centre [lindex $entry 1]]] < [um $SPARE_MIN_GAP]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend sites [list $prefix $site]
      incr added
    } else {
      incr near
    }
  }
  puts [format "spares: %s has %d cells around (%.1f, %.1f) um, %d islands added, %d left for one near" \
    $prefix [llength $members] [dbu_to_um $centre_x] [dbu_to_um $centre_y] $added $near]
}

# Give the supply pins their nets and the inputs their tie nets.
proc connect_cell {inst net} {
  global POWER_NET GROUND_NET
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet $POWER_NET]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet $GROUND_NET]
    } elseif {[$iterm getIoType] eq "INPUT" && $net ne ""} {
      $iterm connect $net
    }
  }
}

# build the islands
set list_file [open $BUILD_DIR/spare_cells.txt w]
puts $list_file "# Spare cells, written by the spare cell stage"
puts $list_file "# island NUMBER at X Y um (centre, before legalization) from REGION, then its cells as NAME MASTER NET,"
puts $list_file "# where NET is the tie net of a cell's inputs or the output net of a tie cell"
set island 0
set spare_cells 0
foreach entry $sites {
  lassign $entry region site
  lassign $site x y
  set prefix spare_${island}
  puts $list_file [format "island %d at %.3f %.3f from %s" $island {*}[lmap value [island_centre $site] {dbu_to_um $value}] $region]

  # Every cell but the flop and every tie net is kept from repair with
  # dont_touch. A dont_touch flop stops the clock tree builder, and repair
  # would give each input of a free tie net a tie cell of its own.
  set nets [dict create]
  foreach level {high low} {
    dict set nets $level [odb::dbNet_create $block ${prefix}_$level]
  }
  foreach item $layout {
    lassign $item name master level row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set base [expr {$y + $row * $row_h}]
    $inst setOrient [dict get $orient $base]
    $inst setLocation [expr {$x + $offset}] $base
    $inst setPlacementStatus PLACED
    if {[string match tie_* $name]} {
      set net [dict get $nets [string range $name 4 end]]
      connect_cell $inst ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
    } else {
      set net [dict get $nets $level]
      connect_cell $inst $net
    }
    if {![string match flop_* $name]} {
      $inst setDoNotTouch 1
    }
    puts $list_file "  [$inst getName] [[$inst getMaster] getName] [$net getName]"
    incr spare_cells
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
  incr island
}
close $list_file
puts "spares: list in $BUILD_DIR/spare_cells.txt"

# measure the reach from every register
set centres [lmap entry $sites {island_centre [lindex $entry 1]}]
set worst 0
set worst_name ""
set region_worst [dict create all 0]
set region_sum [dict create]
set region_count [dict create]
foreach {prefix pitch least} $SPARE_REGIONS {
  dict set region_worst $prefix 0
}
set registers 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr standard
  }
  if {![regexp $SPARE_REGISTER_MASTERS [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  foreach centre $centres {
    set distance [manhattan $point $centre]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
  foreach prefix [concat [list all] [dict keys $region_worst]] {
    if {$prefix eq "all" || [string match $prefix* [$inst getName]]} {
      dict incr region_sum $prefix $nearest
      dict incr region_count $prefix
      if {$nearest > [dict get $region_worst $prefix]} {
        dict set region_worst $prefix $nearest
      }
    }
  }
  incr registers
}
dict for {prefix distance} $region_worst {
  puts [format "spares: registers of %s %.2f um from an island on average, %.2f um at most" $prefix \
    [dbu_to_um [expr {[dict get $region_sum $prefix] / [dict get $region_count $prefix]}]] [dbu_to_um $distance]]
}
set share [expr {100.0 * $spare_cells / $standard}]
set report [open $BUILD_DIR/reports/spares.rpt w]
foreach line [list \
    [format "islands %d" $island] \
    [format "spare_cells %d" $spare_cells] \
    [format "standard_cells %d" $standard] \
    [format "spare_share_pct %.2f" $share] \
    [format "registers %d" $registers] \
    [format "worst_reach_um %.2f" [dbu_to_um $worst]] \
    [format "worst_register %s" $worst_name]] {
  puts $report $line
}
close $report
puts [format "spares: %d islands, %d cells, %.2f%% of %d standard cells" $island $spare_cells $share $standard]
puts [format "spares: farthest of %d registers %.2f um from an island (limit %.1f um), %s" \
  $registers [dbu_to_um $worst] $SPARE_REACH $worst_name]
if {$worst > [um $SPARE_REACH]} {
  error [format "spares: register %s lies %.2f um from the nearest island, farther than %.1f um" \
    $worst_name [dbu_to_um $worst] $SPARE_REACH]
}
if {$share < $SPARE_SHARE_MIN || $share > $SPARE_SHARE_MAX} {
  error [format "spares: %.2f%% of the cells are spares, outside %.1f%% to %.1f%%" $share $SPARE_SHARE_MIN $SPARE_SHARE_MAX]
}
