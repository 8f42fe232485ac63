# Koshi-IEX power grid

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/pdn.tcl
source $FLOW_DIR/macros.tcl
read_stage 1_floorplan
set block [ord::get_db_block]

# connect supply pins
add_global_connection -net $POWER_NET -pin_pattern {^VDD$} -power
add_global_connection -net $GROUND_NET -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $M5_STRAP]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $M6_STRAP]

# Place M7 straps in the gaps between the reserved bands and the macro
# columns, which get denser straps of their own.
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $MACRO_MASTER} {
    set box [$inst getBBox]
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
set core [$block getCoreArea]
set clearance [um $M7_BAND_CLEARANCE]
set pitch [um $M7_STRAP_PITCH]
set width [um $M7_STRAP_WIDTH]
set gaps {}
set gap_start [$core xMin]
foreach band $bands {
  lassign $band band_start band_end
  lappend gaps [list $gap_start [expr {min($band_start, [$core xMax])}]]
  set gap_start [expr {max($gap_start, $band_end)}]
}
lappend gaps [list $gap_start [$core xMax]]
foreach gap $gaps {
  lassign $gap gap_start gap_end
  set room [expr {$gap_end - $gap_start - 2 * $clearance}]
  if {$room < 2 * $width + $pitch / 2} {
    continue
  }
  set pairs [expr {max(1, $room / $pitch)}]
  set spacing [expr {min($pitch / 2, $room / 2) - $width}]
  set used [expr {($pairs - 1) * $pitch + 2 * $width + $spacing}]
  set offset [expr {$gap_start - [$core xMin] + $clearance + ($room - $used) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $M7_STRAP_WIDTH -spacing [dbu_to_um $spacing] \
    -pitch $M7_STRAP_PITCH -offset [dbu_to_um $offset] -number_of_straps [expr {2 * $pairs}]
  puts "M7 straps: $pairs pairs from [dbu_to_um [expr {[$core xMin] + $offset}]] um"
}

# top straps
add_pdn_stripe -grid core -layer M8 {*}[dict_options $M8_STRAP]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $M9_STRAP]

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $CUT_PITCH_M7_M8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# Feed each macro from dense M7 straps over it, down through M6 and dense
# M5 straps to its M4 rails. M6 keeps the core's pitch over the macros,
# since the signals that cross a column run there.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $MACRO_MASTER -halo $MACRO_GRID_HALO
add_pdn_stripe -grid macro -layer M5 {*}[dict_options $MACRO_M5_STRAP]
add_pdn_stripe -grid macro -layer M6 {*}[dict_options $MACRO_M6_STRAP]
add_pdn_stripe -grid macro -layer M7 {*}[dict_options $MACRO_M7_STRAP]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid macro -layers {M7 M8} -cut_pitch $CUT_PITCH_M7_M8

pdngen -failed_via_report $BUILD_DIR/reports/pdn_failed_vias.rpt
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

write_stage 2_pdn
