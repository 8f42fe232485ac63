# Static IR drop in the test modes

# inputs from the environment
set start [clock seconds]
if {![info exists ::env(IR_CASE)] || $::env(IR_CASE) ni {shift capture}} {
  puts "ERROR test IR: IR_CASE is neither shift nor capture"
  exit 1
}
set case $::env(IR_CASE)

proc stop {text} {
  puts "ERROR $::case IR: $text"
  exit 1
}

proc progress {text} {
  puts "$::case IR: $text ([expr {[clock seconds] - $::start}] s)"
}

foreach name {IR_DEF IR_VCD IR_SIM_LOG IR_SOURCES IR_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {IR_DEF IR_VCD IR_SIM_LOG IR_SOURCES} {
  if {![file isfile $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}
set out $::env(IR_OUT)
file mkdir $out
set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/settings/common.tcl
source $repository/flow/settings/ir.tcl
set_thread_count 4

# limits
set SWITCHING_LIMIT_PCT 30.0
set TEST_IR_LIMIT_PCT 3.0
set ANNOTATED_SHARE 0.95
# Each bump point feeds the M9 strap under it over one square micron.
set FEED_SIZE 1.0

# read the switching share from the simulation
set sim_log [open $::env(IR_SIM_LOG)]
set log_text [read $sim_log]
close $sim_log
set bench_passed [regexp -line {^BENCH PASS} $log_text]
if {$case eq "shift"} {
  if {![regexp -line {^FIGURE shift_switching_max_pct ([0-9.]+) at edge (\d+)} $log_text -> switching_pct switching_edge]} {
    stop "no switching figure in $::env(IR_SIM_LOG)"
  }
  if {![regexp -line {^FIGURE shift_switching_mean_pct ([0-9.]+)} $log_text -> switching_mean_pct]} {
    stop "no mean switching figure in $::env(IR_SIM_LOG)"
  }
  puts [format "shift IR: at most %.2f%% of the scan flops switch on one edge (edge %d), %.2f%% on average" \
    $switching_pct $switching_edge $switching_mean_pct]
  if {!$bench_passed} {
    puts "shift IR: note that the shift simulation did not pass, so its activity may not be that of a clean shift"
  }

  # stop at once on a switching miss, which makes the slow drop analysis moot
  if {$switching_pct > $SWITCHING_LIMIT_PCT} {
    puts [format "FIGURE shift_switching_max_pct %.2f limit %.1f" $switching_pct $SWITCHING_LIMIT_PCT]
    puts [format "shift IR: FAILED, %.2f%% of the scan flops switch on one edge, over the limit of %.1f%%" \
      $switching_pct $SWITCHING_LIMIT_PCT]
    puts "shift IR: the static drop was not computed"
    exit 1
  }
} else {
  # The capture cycle has no switching limit, so its share is reported only.
  if {!$bench_passed} {
    stop "the capture simulation did not pass, so its activity is not that of a capture cycle"
  }
  if {![regexp -line {^FIGURE capture_switching_pct ([0-9.]+)} $log_text -> switching_pct]} {
    stop "no switching figure in $::env(IR_SIM_LOG)"
  }
  if {![regexp -line {^FIGURE capture_window_ns ([0-9.]+) to ([0-9.]+)} $log_text -> window_start window_end]} {
    stop "no activity window in $::env(IR_SIM_LOG)"
  }
  if {![regexp -line {^FIGURE capture_macros_clocked (\d+)} $log_text -> bench_macros]} {
    stop "no macro count in $::env(IR_SIM_LOG)"
  }
  puts [format "capture IR: %.2f%% of the scan flops change at the capture edge, activity over %.3f to %.3f ns" \
    $switching_pct $window_start $window_end]
}

# load the layout at the typical corner
progress "reading $::env(IR_DEF)"
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
  read_lef $lef
}
read_lef $MACRO_LEF
foreach vt {RVT LVT SLVT} {
  foreach lib [list \
      $LIB_DIR/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
      $LIB_DIR/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
      $LIB_DIR/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
      $LIB_DIR/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib
  }
}
read_liberty $LIB_DIR/$MACRO_MASTER.lib
read_def $::env(IR_DEF)
read_sdc $repository/constraints/$case.sdc
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement

# solve the grid with the kit's sheet and cut resistances
foreach {layer ohms} $GRID_RESISTANCE {
  [[[ord::get_db_block] getTech] findLayer $layer] setResistance $ohms
}

# annotate the simulated activity
progress "reading the activity in $::env(IR_VCD)"
set bench [dict get {shift koshi_scan_tb capture koshi_capture_tb} $case]
with_output_to_variable vcd_report [list read_vcd -scope $bench/dut $::env(IR_VCD)]
if {![regexp {Annotated (\d+) pin activities} $vcd_report -> annotated]} {
  stop "the activity file annotated no pin"
}
set pins [llength [get_pins *]]
progress [format "activity on %d of %d pins (%.1f%%)" $annotated $pins [expr {100.0 * $annotated / $pins}]]
if {$annotated < $ANNOTATED_SHARE * $pins} {
  stop [format "activity on only %.1f%% of the pins" [expr {100.0 * $annotated / $pins}]]
}
report_power > $out/power.rpt
progress "power computed"
set power_file [open $out/power.rpt]
set power_text [read $power_file]
close $power_file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  stop "no total in the power report"
}
puts [format "$case IR: $case power %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]

# Add the specification's macro power to each macro that the capture edge
# clocks, since the macro views carry only the typical Liberty power. It is
# the figure at a full 1 GHz, so it overstates a 400 MHz capture cycle.
if {$case eq "capture"} {
  set clocked 0
  set macros 0
  set added 0.0
  set scene [sta::cmd_scene]
  foreach inst [get_cells -filter "ref_name == $MACRO_MASTER" *] {
    incr macros
    set clock_pin [get_pins -of_objects $inst -filter "name == rclk"]
    if {[llength $clock_pin] != 1} {
      stop "no rclk pin on [get_full_name $inst]"
    }
    set activity [get_property $clock_pin activity]
    if {[lindex $activity 2] ne "vcd"} {
      stop "the activity of [get_full_name $clock_pin] is not from the simulation ($activity)"
    }
    if {[lindex $activity 0] > 0.0} {
      set liberty_power [lindex [sta::instance_power $inst $scene] 3]
      set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$liberty_power + $MACRO_ADDED_POWER}]
      set added [expr {$added + $MACRO_ADDED_POWER}]
      incr clocked
    }
  }
  if {$macros == 0} {
    stop "no macro in the layout"
  }
  if {$clocked != $bench_macros} {
    stop "$clocked macros clocked in the activity, $bench_macros in the simulation"
  }
  set total [expr {$total + $added}]
  puts [format "capture IR: %d of %d macros clocked at the capture edge, %.3f mW added" $clocked $macros [expr {1e3 * $added}]]
  puts [format "capture IR: capture power %.3f mW" [expr {1e3 * $total}]]
}

# feed each rail at its bump points
set sources_file [open $::env(IR_SOURCES)]
set sources_text [read $sources_file]
close $sources_file
set block [ord::get_db_block]
set worst 0.0
foreach net_name [list $POWER_NET $GROUND_NET] {
  if {![regexp -line "^sources\\.$net_name\\s*=\\s*\\\[(.*)\\\]\\s*$" $sources_text -> points]} {
    stop "no sources for $net_name in $::env(IR_SOURCES)"
  }
  set volts [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE : 0.0}]
  set vsrc_name $out/$net_name.vsrc
  set vsrc [open $vsrc_name w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $FEED_SIZE $volts]
    incr count
  }
  close $vsrc
  if {$count == 0} {
    stop "no feed point for $net_name"
  }
  progress "$net_name fed at $count points"

  # solve the rail and take its worst pin
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $vsrc_name -voltage_file $out/$net_name.voltage.csv
  set drop -1.0
  set csv [open $out/$net_name.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} {
      continue
    }
    set pin_drop [expr {$net_name eq $POWER_NET ? $SUPPLY_VOLTAGE - $value : $value}]
    set drop [expr {max($drop, $pin_drop)}]
  }
  close $csv
  if {$drop < 0} {
    stop "no pin voltage in $out/$net_name.voltage.csv"
  }
  set percent [expr {100.0 * $drop / $SUPPLY_VOLTAGE}]
  set worst [expr {max($worst, $percent)}]
  progress [format "%s worst drop %.3f mV, %.3f%% of %.2f V" $net_name [expr {1e3 * $drop}] $percent $SUPPLY_VOLTAGE]
}

# judge the drop
if {$case eq "shift"} {
  puts [format "FIGURE shift_switching_max_pct %.2f limit %.1f" $switching_pct $SWITCHING_LIMIT_PCT]
} else {
  puts [format "FIGURE capture_switching_pct %.2f" $switching_pct]
}
puts [format "FIGURE ${case}_power_mw %.3f" [expr {1e3 * $total}]]
puts [format "FIGURE ${case}_ir_drop_pct %.3f limit %.1f" $worst $TEST_IR_LIMIT_PCT]
if {$worst > $TEST_IR_LIMIT_PCT} {
  puts [format "$case IR: FAILED, static drop %.3f%% over the limit of %.1f%%" $worst $TEST_IR_LIMIT_PCT]
  exit 1
}
puts "$case IR: passed"
exit 0
