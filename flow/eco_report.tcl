# Koshi-IEX ECO hold report

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/route.tcl
source $FLOW_DIR/settings/eco.tcl

# One session times one database in one mode and writes its worst slacks.
# The session of the last round in func mode also lists the hold cells and
# gathers the other sessions' figures into the report.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set final [lindex [dict keys $ECO_ROUNDS] end]
read_stage $stage $ROUTE_CORNERS
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
set_propagated_clock [all_clocks]
foreach corner $ROUTE_CORNERS {
  read_spef -corner $corner $BUILD_DIR/$stage.spef
}
set block [ord::get_db_block]

# write the worst slacks
set summary [dict create]
foreach corner $ROUTE_CORNERS {
  dict set summary setup_$corner [worst_slack -max -corner $corner]
  dict set summary hold_$corner [worst_slack -min -corner $corner]
}
dict set summary tns [total_negative_slack -max]
set worst_end ""
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
  if {$worst_end eq "" || [get_property $path slack] < [lindex $worst_end 1]} {
    set worst_end [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
dict set summary hold_end [lindex $worst_end 0]
set path $BUILD_DIR/reports/eco_timing_${stage}_$mode.txt
set file [open $path w]
dict for {key value} $summary {
  puts $file [list $key $value]
}
close $file
puts "eco report: $stage in $mode, setup [format %.1f [dict get $summary setup_slow]] ps, hold [format %.1f [dict get $summary hold_fast]] ps at fast"

# write the func setup slack of every end at SS
if {$mode eq "func"} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -endpoint_path_count 1 \
      -group_path_count 10000000 -slack_max 1e9] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  set file [open $BUILD_DIR/reports/eco_setup_$stage.txt w]
  dict for {name slack} $slacks {
    puts $file [list $name $slack]
  }
  close $file
  puts "eco report: func setup slack of [dict size $slacks] ends written"
}
# The script runs at the top level of the session, where return is refused.
if {$stage ne $final || $mode ne "func"} {
  exit 0
}

proc read_summary {path} {
  set file [open $path]
  set summary [dict create]
  while {[gets $file line] >= 0} {
    dict set summary {*}$line
  }
  close $file
  foreach key {setup_slow setup_fast hold_slow hold_fast tns hold_end} {
    if {![dict exists $summary $key]} {
      error "eco report: $path has no $key"
    }
  }
  return $summary
}

# Return each cell of a DEF as name and master, from its components.
proc def_cells {path} {
  set cells [dict create]
  set file [open $path]
  set inside 0
  set count -1
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS (\d+)} $line -> count]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set cells $name $master
    }
  }
  close $file
  if {[dict size $cells] != $count} {
    error "eco report: read [dict size $cells] of $count components in $path"
  }
  return $cells
}

# Return the cells new in a stage and the cells whose master changed in it.
proc stage_changes {before after} {
  global BUILD_DIR
  set old [def_cells $BUILD_DIR/$before.def]
  set new {}
  set resized {}
  dict for {name master} [def_cells $BUILD_DIR/$after.def] {
    if {![dict exists $old $name]} {
      lappend new $name
    } elseif {[dict get $old $name] ne $master} {
      lappend resized $name
    }
  }
  return [list $new $resized]
}

set buffer_masters [dict create]
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
  }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Follow a cell's output through buffers and return the pins and ports where
# the buffers end, each as a name, a kind and a timer object.
proc buffer_ends {inst} {
  global buffer_masters
  set ends {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set name [$bterm getName]
        set kind [expr {[string match scan_out* $name] ? "scan-out" : "output"}]
        lappend ends [list $name $kind [get_ports $name]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[dict exists $buffer_masters $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
        continue
      }
      set pin [sta_pin $iterm]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "SI"} {
        set kind scan-in
      } elseif {$pin_name eq "SE"} {
        set kind scan-enable
      } elseif {[get_property [get_cells -of_objects $pin] is_sequential] || [[$load getMaster] isBlock]} {
        set kind functional
      } else {
        set kind logic
      }
      lappend ends [list [get_full_name $pin] $kind $pin]
    }
  }
  return $ends
}

# Gather the ends of a set of buffers: end name, kind, timer object, buffers.
proc gather_ends {names} {
  set block [ord::get_db_block]
  set ends [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach end [buffer_ends $inst] {
      lassign $end end_name kind object
      if {![dict exists $ends $end_name]} {
        dict set ends $end_name [list $kind $object {}]
      }
      set entry [dict get $ends $end_name]
      lset entry 2 [concat [lindex $entry 2] [list $inst]]
      dict set ends $end_name $entry
    }
  }
  return $ends
}

# Return the slack of each end at one corner, by end name. A pin inside the
# logic takes the worst path through it.
proc end_slacks {ends delay corner} {
  set objects {}
  set slacks [dict create]
  dict for {name entry} $ends {
    lassign $entry kind object
    if {$kind ne "logic"} {
      lappend objects $object
      continue
    }
    foreach path [find_timing_paths -through $object -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  if {[llength $objects] == 0} {
    return $slacks
  }
  foreach path [find_timing_paths -to $objects -path_delay $delay -corner $corner \
      -endpoint_path_count 1 -group_path_count [expr {10 * [llength $objects]}] -slack_max 1e9] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc slack_text {slacks name} {
  if {[dict exists $slacks $name]} {
    return [format %.1f [dict get $slacks $name]]
  }
  return "untimed"
}

# Return the early delay through a set of buffers, their inputs to outputs,
# or nothing where the mode gives them no arrival.
proc buffers_delay {insts} {
  set total 0.0
  foreach inst $insts {
    set name [$inst getName]
    set in [get_property [get_pins -of_objects [get_cells $name] -filter "direction == input"] arrival_min]
    set out [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] arrival_min]
    if {![string is double -strict $in] || ![string is double -strict $out] || abs($in) > 1e6 || abs($out) > 1e6} {
      return ""
    }
    set total [expr {$total + $out - $in}]
  }
  return $total
}

# find the hold cells of the clock tree and of the test-mode rounds
lassign [stage_changes 3_place 4_cts] tree_new
set tree_buffers [lsearch -all -inline -regexp $tree_new {^hold[0-9]+$}]
set functional_round ""
set test_rounds {}
dict for {round entry} $ECO_ROUNDS {
  lassign $entry start sdc
  if {$sdc eq ""} {
    set functional_round $round
  } else {
    lappend test_rounds $round [file rootname [file tail $sdc]] $start
  }
}
if {$functional_round eq ""} {
  error "eco report: no round runs on the flow's constraints"
}

set lines {}
lappend lines "ECO hold report for [file tail $BUILD_DIR], the flow's database $final"
lappend lines ""

# functional timing with and without the test-mode rounds
set without [read_summary $BUILD_DIR/reports/eco_timing_${functional_round}_func.txt]
set with $summary
lappend lines "Functional timing (func.sdc, routed parasitics)"
lappend lines [format "  %-28s %10s %10s %10s" "database" "WNS SS" "TNS SS" "hold FF"]
foreach {label figures} [list "$functional_round (func round)" $without "$final (all rounds)" $with] {
  lappend lines [format "  %-28s %10.1f %10.1f %10.1f" $label [dict get $figures setup_slow] \
    [dict get $figures tns] [dict get $figures hold_fast]]
}
set loss [expr {[dict get $without setup_slow] - [dict get $with setup_slow]}]
set change [format %+.1f [expr {-$loss}]]
lappend lines "  change of the functional WNS over the test-mode rounds: [string map {-0.0 0.0 +0.0 0.0} $change] ps"
lappend lines ""

# every mode on the final database
lappend lines "Every mode on $final (ps)"
lappend lines [format "  %-8s %10s %10s %10s %10s  %s" mode "setup SS" "setup FF" "hold SS" "hold FF" "worst hold end"]
set worst_hold ""
foreach other {func shift capture} {
  set figures [expr {$other eq "func" ? $with : [read_summary $BUILD_DIR/reports/eco_timing_${final}_$other.txt]}]
  lappend lines [format "  %-8s %10.1f %10.1f %10.1f %10.1f  %s" $other [dict get $figures setup_slow] \
    [dict get $figures setup_fast] [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_end]]
  foreach corner $ROUTE_CORNERS {
    set hold [dict get $figures hold_$corner]
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $other $corner]
    }
  }
}
# The block keeps its hold margin in every mode at both corners.
set block_margin $BLOCK_HOLD_MARGIN
if {[info exists ::env(BLOCK_HOLD_MARGIN)]} {
  set block_margin $::env(BLOCK_HOLD_MARGIN)
}
lassign $worst_hold margin_hold margin_mode margin_corner
set margin_met [expr {$margin_hold >= $block_margin}]
lappend lines [format "  block hold margin: worst hold %.1f ps (%s, %s) against %.1f ps, %s" $margin_hold $margin_mode $margin_corner \
  $block_margin [expr {$margin_met ? "met" : "missed"}]]
lappend lines ""

# hold cells of the test-mode rounds and their ends
set test_cells {}
set round_of [dict create]
foreach {round test_mode start} $test_rounds {
  lassign [stage_changes $start $round] new resized
  lappend lines "Round $round ($test_mode): [llength $new] cells added, [llength $resized] resized"
  foreach name $new {
    dict set round_of $name $test_mode
  }
  set test_cells [concat $test_cells $new]
}
set test_ends [gather_ends $test_cells]
set setup_slacks [end_slacks $test_ends max slow]
set setup_before [dict create]
set file [open $BUILD_DIR/reports/eco_setup_$functional_round.txt]
while {[gets $file line] >= 0} {
  dict set setup_before {*}$line
}
close $file
set kinds [dict create]
set table {}
set worst_functional ""
set worst_loss ""
dict for {name entry} $test_ends {
  lassign $entry kind object insts
  dict incr kinds $kind
  set modes [lsort -unique [lmap inst $insts {dict get $round_of [$inst getName]}]]
  set slack [slack_text $setup_slacks $name]
  set before [slack_text $setup_before $name]
  set loss ""
  if {[string is double -strict $slack] && [string is double -strict $before]} {
    set loss [format %.1f [expr {$before - $slack}]]
  }
  if {$kind ne "scan-in" && [string is double -strict $slack]} {
    if {$worst_functional eq "" || $slack < $worst_functional} {
      set worst_functional $slack
    }
    if {$loss ne "" && ($worst_loss eq "" || $loss > [lindex $worst_loss 0])} {
      set worst_loss [list $loss $name $slack]
    }
  }
  lappend table [format "  %-70s %-10s %-8s %3d %10s %10s" $name $kind [join $modes ,] [llength $insts] $before $slack]
}
lappend lines "Ends behind test-mode hold cells: [dict size $test_ends] ([join [lmap {kind count} $kinds {list $count $kind}] {, }])"
if {$worst_functional ne ""} {
  lappend lines "  worst func setup slack at SS among the other ends: $worst_functional ps"
}
if {$worst_loss ne ""} {
  lassign $worst_loss loss name slack
  lappend lines "  most func setup slack lost at one of them: $loss ps, at $name (now $slack ps)"
}
lappend lines ""

# hold buffers of the clock tree and the functional hold they serve
set tree_ends [gather_ends $tree_buffers]
set tree_setup [end_slacks $tree_ends max slow]
set tree_hold [end_slacks $tree_ends min fast]
set tree_kinds [dict create]
set tree_table {}
set serving 0
set functional_ends 0
set spare_ends 0
set spare_buffers 0
set spare_worst ""
dict for {name entry} $tree_ends {
  lassign $entry kind object insts
  dict incr tree_kinds $kind
  set hold [slack_text $tree_hold $name]
  set verdict ""
  if {$kind in {functional output logic}} {
    incr functional_ends
    set delay [buffers_delay $insts]
    if {![string is double -strict $hold] || $delay eq ""} {
      set verdict "no func hold check"
    } elseif {$hold - $delay < 0} {
      set verdict [format "%-20s %8.1f" "serves func hold" $delay]
      incr serving
    } else {
      set verdict [format "%-20s %8.1f" "not needed in func" $delay]
    }
    if {![string match "serves*" $verdict]} {
      incr spare_ends
      incr spare_buffers [llength $insts]
      set setup [slack_text $tree_setup $name]
      if {[string is double -strict $setup] && ($spare_worst eq "" || $setup < $spare_worst)} {
        set spare_worst $setup
      }
    }
  }
  lappend tree_table [format "  %-70s %-10s %3d %10s %10s  %s" $name $kind [llength $insts] \
    [slack_text $tree_setup $name] $hold $verdict]
}
lappend lines "Clock-tree hold buffers: [llength $tree_buffers] on [dict size $tree_ends] ends\
 ([join [lmap {kind count} $tree_kinds {list $count $kind}] {, }])"
lappend lines "  $serving of the $functional_ends functional ends would miss func hold at FF without them"
lappend lines "  the other $spare_ends carry $spare_buffers buffers, worst func setup slack at SS among them $spare_worst ps"
lappend lines ""

lappend lines "Ends behind test-mode hold cells: end, kind, modes, cells, func setup slack at SS after the"
lappend lines "  functional round and after all rounds (ps)"
set lines [concat $lines [lsort $table]]
lappend lines ""
lappend lines "Ends behind clock-tree hold buffers: end, kind, buffers, func setup at SS, func hold at FF,"
lappend lines "  and for functional ends whether func hold needs them, with their early delay (ps)"
set lines [concat $lines [lsort $tree_table]]

set path $BUILD_DIR/reports/eco_hold.rpt
if {[info exists ::env(ECO_REPORT_PATH)]} {
  set path $::env(ECO_REPORT_PATH)
}
set file [open $path w]
puts $file [join $lines \n]
close $file
puts "eco report: written to $path"
if {!$margin_met} {
  error [format "eco report: worst hold %.1f ps in %s at %s, under the block hold margin of %.1f ps" $margin_hold \
    $margin_mode $margin_corner $block_margin]
}
