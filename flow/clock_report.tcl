# Koshi-IEX clock tree report

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/cts.tcl
source $FLOW_DIR/settings/views.tcl
source $FLOW_DIR/settings/clock_report.tcl
source $FLOW_DIR/clocks.tcl
set_thread_count $CLOCK_REPORT_THREADS
set corner $::env(CLOCK_CORNER)
file mkdir $BUILD_DIR/reports
read_stage 6_final [list $corner]

# Extract the routed layout as the views do. The timer reads the parasitics
# back from a temporary file, which is removed at once.
puts "clock report: $corner extraction"
close [file tempfile spef clock_report_$corner.spef]
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1

# keep each line for the report and show it in the log
set lines {}
proc report_line {text} {
  global lines
  lappend lines $text
  puts $text
}

# Keep a target's verdict for the end of the report. A setting can be
# overridden from the environment, which the fault run does.
set verdicts {}
proc target_limit {name} {
  global $name
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return [set $name]
}
proc target {text value limit} {
  global verdicts
  lappend verdicts [format "target: %s %.1f ps against %.1f ps, %s" $text $value $limit \
    [expr {$value <= $limit ? "met" : "missed"}]]
}

# Return the one clock at a clock pin and its insertion delay, the arrival
# midway between early and late less the edge that starts the clock.
proc insertion {pin corner} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock report: [llength $clocks] clocks at [get_full_name $pin]"
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [clock_arrival $pin $clock $corner]
  if {$arrival eq ""} {
    error "clock report: no rising edge of $clock at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]]
  return [list $clock [expr {$arrival - $edge}]]
}

# Return the worst setup slack of the paths that start at the cells.
proc worst_slack_from {cells} {
  tee -variable text -quiet [list report_checks -path_delay max -from $cells -format end -group_path_count 1]
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "clock report: no path from the macros in\n$text"
  }
  return $worst
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "insertion %.1f / %.1f / %.1f ps min / mean / max, skew %.1f ps" $low [mean $values] $high \
    [expr {$high - $low}]]
}

# Return the insertion delays of the pins by clock, failing on a pin that no
# clock reaches.
proc insertions_by_clock {pins corner} {
  set found {}
  foreach pin $pins {
    lassign [insertion $pin $corner] clock delay
    dict lappend found $clock $delay
  }
  return $found
}

# list the macro pins that a clock reaches
proc macro_pins {} {
  global MACRO_MASTER
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $MACRO_MASTER" *] -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

report_line "Clock tree of $BUILD_DIR/6_final.odb at the $corner corner"
report_line "parasitics: extracted with [file tail $EXTRACTION_RULES]"
report_line "insertion: clock arrival midway between early and late, from the clock's edge at its port"

# time the functional clocks
set mode func
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set registers [register_clock_pins]
set register_delays [insertions_by_clock $registers $corner]
set macro_delays [insertions_by_clock [macro_pins] $corner]
foreach clock {clk reg_clk} {
  if {![dict exists $register_delays $clock]} {
    error "clock report: $clock reaches no register in $mode"
  }
  set delays [dict get $register_delays $clock]
  report_line "clock $clock in $mode: [llength $delays] register clock pins, [spread $delays]"
  if {[dict exists $macro_delays $clock]} {
    set delays [dict get $macro_delays $clock]
    report_line "clock $clock in $mode: [llength $delays] macro clock pins, [spread $delays]"
  } else {
    report_line "clock $clock in $mode: no macro clock pins"
  }
}
if {[dict size $register_delays] != 2 || ![dict exists $macro_delays clk] || [dict size $macro_delays] != 1} {
  error "clock report: registers on [dict keys $register_delays] and macros on [dict keys $macro_delays] in $mode"
}

# measure the macro clock lead over the registers' mean
set core_mean [mean [dict get $register_delays clk]]
lassign [dict get [target_limit MACRO_CLOCK_LEAD_WINDOW] $corner] low high
report_line [format "macro clock lead: window %.1f to %.1f ps at %s, registers' mean %.1f ps" $low $high $corner $core_mean]
set leads {}
set within 0
foreach pin [macro_pins] {
  set lead [expr {$core_mean - [lindex [insertion $pin $corner] 1]}]
  set verdict [expr {$lead >= $low && $lead <= $high ? "within" : "outside"}]
  if {$verdict eq "within"} {
    incr within
  }
  report_line [format "macro clock lead: %s leads by %.2f ps, %s" [get_full_name $pin] $lead $verdict]
  lappend leads $lead
}
report_line [format "macro clock lead: %d pins, %.1f to %.1f ps, mean %.1f ps, %d within %.1f to %.1f ps" \
  [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads] $within $low $high]
target "macro clock lead, farthest a pin lies outside $low to $high ps:" \
  [tcl::mathfunc::max 0.0 {*}[lmap lead $leads {expr {max($low - $lead, $lead - $high)}}]] 0.0
target "register clock insertion of clk in $mode, mean:" $core_mean [target_limit CLOCK_TARGET_INSERTION]

# What the lead buys: the worst slacks of the macro paths, hold and setup
# into the macro inputs (write and read addresses, write data) and setup
# from the macros' outputs (read data)
set macro_cells [get_cells -filter "ref_name == $MACRO_MASTER" *]
set macro_inputs {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
  if {[get_property $pin clocks] eq "" && [get_property $pin slack_max] ne "INF"} {
    lappend macro_inputs $pin
  }
}
if {[llength $macro_inputs] == 0} {
  error "clock report: no timed macro input"
}
set hold [tcl::mathfunc::min {*}[lmap pin $macro_inputs {get_property $pin slack_min}]]
set setup [tcl::mathfunc::min {*}[lmap pin $macro_inputs {get_property $pin slack_max}]]
set read [worst_slack_from $macro_cells]
report_line [format "macro paths: %d timed inputs, worst hold %.1f ps and setup %.1f ps into them, worst setup from the macro outputs %.1f ps" \
  [llength $macro_inputs] $hold $setup $read]
target "macro input hold, short of [target_limit CLOCK_TARGET_MACRO_HOLD] ps by:" \
  [expr {max(0.0, [target_limit CLOCK_TARGET_MACRO_HOLD] - $hold)}] 0.0

# Trace the registers one register deep from each port group, the capturing
# ones behind inputs and the launching ones behind outputs.
set register_of {}
foreach pin $registers {
  dict set register_of [get_full_name [$pin instance]] $pin
}
dict for {group setting} $PORT_GROUPS {
  lassign $setting clock patterns
  set found {}
  set alone {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "clock report: no port matches $pattern"
    }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      set count 0
      foreach end $ends {
        set name [get_full_name [$end instance]]
        if {[dict exists $register_of $name]} {
          dict set found $name [dict get $register_of $name]
          incr count
        }
      }
      if {$count == 0} {
        lappend alone [get_full_name $port]
      }
    }
  }
  if {[dict size $found] == 0} {
    error "clock report: the $group ports reach no register"
  }
  set delays [dict get [insertions_by_clock [dict values $found] $corner] $clock]
  if {[llength $delays] != [dict size $found]} {
    error "clock report: registers of the $group ports are not all on $clock"
  }
  report_line "port registers, $group: [llength $delays] on $clock, [spread $delays]"
  if {$clock eq "reg_clk"} {
    target "register-port registers in func, farthest from the core mean:" \
      [tcl::mathfunc::max {*}[lmap delay $delays {expr {abs($delay - $core_mean)}}]] [target_limit CLOCK_TARGET_PORT_FUNC]
  }
  report_line [format "port registers, %s: %.1f to %.1f ps from the core mean, mean %+.1f ps" $group \
    [expr {[tcl::mathfunc::min {*}$delays] - $core_mean}] [expr {[tcl::mathfunc::max {*}$delays] - $core_mean}] \
    [expr {[mean $delays] - $core_mean}]]
  if {[llength $alone] > 0} {
    report_line "port registers, $group: [llength $alone] ports reach no register ([join $alone {, }])"
  }
}

# Time the shift mode on the same parasitics. The group clocks are generated
# from test_clk, so their insertion counts from the test_clk edge.
set mode shift
set_mode $mode
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set register_delays [insertions_by_clock $registers $corner]
set delays [concat {*}[dict values $register_delays]]
set direct [expr {[dict exists $register_delays test_clk] ? [llength [dict get $register_delays test_clk]] : 0}]
report_line "clock test_clk in $mode: [llength $delays] register clock pins, $direct of them on test_clk itself, [spread $delays]"
set macro_delays [insertions_by_clock [macro_pins] $corner]
if {[dict size $macro_delays] == 0} {
  report_line "clock test_clk in $mode: no macro clock pins, the macros are stopped"
} else {
  set delays [concat {*}[dict values $macro_delays]]
  report_line "clock test_clk in $mode: [llength $delays] macro clock pins, [spread $delays]"
}

# read each scan group's flops from the chain file
set groups {}
set group ""
set file [open $BUILD_DIR/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain \d+ group (\d+)} $line -> group]} {
    continue
  }
  if {$group ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
    set pin [get_pins "$flop/CLK"]
    if {[llength $pin] != 1} {
      error "clock report: no clock pin on chain flop $flop"
    }
    dict lappend groups $group $pin
  }
}
close $file
if {[dict size $groups] == 0} {
  error "clock report: no chain flops in $BUILD_DIR/scan_chains.txt"
}
set port_pins {}
foreach group [lsort -integer [dict keys $groups]] {
  set by_clock [insertions_by_clock [dict get $groups $group] $corner]
  set delays [concat {*}[dict values $by_clock]]
  report_line "scan group $group in $mode: [llength $delays] flops on [join [lsort [dict keys $by_clock]] { and }], [spread $delays]"
  target "scan group $group skew in $mode:" [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}] \
    [target_limit CLOCK_TARGET_GROUP_SKEW]
  if {[dict size $by_clock] > 1} {
    foreach clock [lsort [dict keys $by_clock]] {
      set delays [dict get $by_clock $clock]
      report_line "scan group $group in $mode: [llength $delays] flops on $clock, [spread $delays]"
    }
  }
  # the register-port registers against the mean of the group's other flops
  if {[dict exists $by_clock shift_clk_reg]} {
    set port [dict get $by_clock shift_clk_reg]
    set others [concat {*}[lmap clock [dict keys $by_clock] {
      expr {$clock eq "shift_clk_reg" ? {} : [dict get $by_clock $clock]}}]]
    set others_mean [mean $others]
    report_line [format "scan group %s in %s: register-port flops %.1f to %.1f ps from the other flops' mean, mean %+.1f ps" \
      $group $mode [expr {[tcl::mathfunc::min {*}$port] - $others_mean}] \
      [expr {[tcl::mathfunc::max {*}$port] - $others_mean}] [expr {[mean $port] - $others_mean}]]
    target "register-port flops in $mode, farthest from the mean of group $group's others:" \
      [tcl::mathfunc::max {*}[lmap delay $port {expr {abs($delay - $others_mean)}}]] [target_limit CLOCK_TARGET_PORT_SHIFT]
  }
}

# the targets last
if {[llength $verdicts] != 9} {
  error "clock report: [llength $verdicts] targets judged, 9 expected"
}
foreach verdict $verdicts {
  report_line $verdict
}
set missed [llength [lsearch -all $verdicts "*, missed"]]
report_line "targets: [expr {[llength $verdicts] - $missed}] met, $missed missed"

# write the report whole, so that a failed run leaves none
set report $BUILD_DIR/reports/clock_$corner.rpt
if {[info exists ::env(CLOCK_REPORT_PATH)]} {
  set report $::env(CLOCK_REPORT_PATH)
}
set stream [open $report.new w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $report.new $report
puts "clock report: $corner written to $report"
if {$missed > 0} {
  error "clock report: $missed targets missed at the $corner corner"
}
