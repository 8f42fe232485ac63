# Koshi-IEX clock tree

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/cts.tcl
source $FLOW_DIR/clocks.tcl
read_stage 3_place $CTS_CORNERS
read_constraints
set block [ord::get_db_block]

# find the roots and their gates
set core_mux [clock_mux clk test_clk]
set port_mux [clock_mux reg_clk test_clk]
set core_root [[$core_mux findITerm Y] getNet]
set port_root [[$port_mux findITerm Y] getNet]
set group_gates {}
set macro_gate ""
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [macro_clock_sinks [[$inst findITerm GCLK] getNet]]] > 0} {
    set macro_gate $inst
  } else {
    lappend group_gates [list [lindex [regexp -all -inline {\d+} [$inst getName]] 0] $inst]
  }
}
set group_gates [lmap entry [lsort -integer -index 0 $group_gates] {lindex $entry 1}]
set port_gate [lindex [clock_gates $port_root] 0]
if {[llength $group_gates] != 4 || $macro_gate eq "" || $port_gate eq ""} {
  error "clock roots: [llength $group_gates] group gates, macro gate '$macro_gate', port gate '$port_gate'"
}
puts "clock roots: [$core_mux getName] and [$port_mux getName], group gates [lmap gate $group_gates {$gate getName}]"

# place the core root at the die centre, the group gates in a row below
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pitch [um $ROOT_GATE_PITCH]
set row_h [[lindex [$block getRows] 0] getSite]
set row_h [$row_h getHeight]
place_on_row $core_mux $centre_x $centre_y
place_on_row $macro_gate [expr {$centre_x + 2 * $pitch}] $centre_y
set gate_y [expr {$centre_y - $ROOT_GATE_ROWS_BELOW * $row_h}]
set index 0
foreach gate $group_gates {
  place_on_row $gate [expr {$centre_x + round(($index - 1.5) * $pitch)}] $gate_y
  incr index
}

# Put the register-port root and gate beside the core's. test_clk then
# reaches both multiplexers together, so the delay that balances reg_clk in
# func balances test_clk in the test modes too.
place_on_row $port_mux [expr {$centre_x - 2 * $pitch}] $centre_y
place_on_row $port_gate [expr {$centre_x + round(2.5 * $pitch)}] $gate_y
detailed_placement
set core_test_pins [port_inputs $core_mux test_clk]
set port_test_pins [port_inputs $port_mux test_clk]
set port_func_pins [port_inputs $port_mux reg_clk]

# Take the macro gate and its macros' own gates off the tree, which would
# otherwise clock them with the registers, and hang them on the root once it
# stands.
set macro_net [[$macro_gate findITerm GCLK] getNet]
set macro_sinks [macro_clock_sinks $macro_net]
foreach iterm [concat $macro_sinks [$macro_gate findITerm CLK]] {
  $iterm disconnect
}
puts "clock tree: macro gate and [llength $macro_sinks] macro clock sinks held off the tree,\
  [llength [sink_macro_pins $macro_sinks]] macro clock pins behind them"

# build the trees
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW {*}$CTS_CLUSTER_ARGS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_group_arrivals $BUILD_DIR/scan_chains.txt

# hang the macros on their gate and lead the registers by their hold time
foreach iterm $macro_sinks {
  $iterm connect $macro_net
}
[$macro_gate findITerm CLK] connect [[$core_mux findITerm Y] getNet]
lead_macro_clock $core_mux $macro_gate $macro_sinks $MACRO_CLOCK_LEAD_WINDOW
join_test_clock $core_mux $core_test_pins $port_mux $port_test_pins
balance_port_clock $port_mux $port_func_pins $port_test_pins $BUILD_DIR/scan_chains.txt
detailed_placement

# time against the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair setup
repair_timing -setup -setup_margin $SETUP_MARGIN

# Repair hold with margin at the scan inputs and on paths from the ports.
# Paths from registers to every other end are taken out for this step only,
# so that no functional path gets a buffer for margin alone.
set functional_ends [functional_hold_ends]
set_false_path -hold -from [all_registers] -to $functional_ends
repair_hold_with_delay_cells -hold_margin $HOLD_MARGIN
unset_path_exceptions -hold -from [all_registers] -to $functional_ends

# Repair what still misses. Capture mode clocks the port and core trees from
# test_clk, so paths between them can miss by their derates. A margin just
# under zero leaves the ends that meet hold narrowly unpadded, since the
# routed ECO pads what misses the block margin on extracted wires.
repair_hold_with_delay_cells -hold_margin $HOLD_MARGIN_OTHERS
detailed_placement
check_macros
check_placement -verbose
check_supplies

# report
estimate_parasitics -placement
report_group_arrivals $BUILD_DIR/scan_chains.txt
set report $BUILD_DIR/reports/4_cts_timing.rpt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 4_cts
