# Worst paths of the routed layout by path class

source flow/load.tcl
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set output $::env(TIMING_OUT)
set views $::env(VIEWS_DIR)
set_thread_count 4

# read the layout, its parasitics and the mode's constraints
read_stage 6_final [list $corner]
read_spef $views/${DESIGN}_$corner.spef
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "path classes: $mode $corner read"

# Classes in the plan's order. Each holds pairs of start and end objects,
# queried by name; an empty side takes every start or end.
set macros [get_cells -filter "ref_name == $MACRO_MASTER" *]
set cluster0 [get_cells {u_execute.g_cluster\[0\].*}]
set cluster1 [get_cells {u_execute.g_cluster\[1\].*}]
if {[llength $macros] != 12 || [llength $cluster0] == 0 || [llength $cluster1] == 0} {
  error "path classes: [llength $macros] macros, [llength $cluster0] and [llength $cluster1] cluster cells found"
}
set classes {}
if {$mode eq "func"} {
  dict set classes "wakeup and select" [list [get_cells u_issue.*] [get_cells {u_issue.u_queue.* u_issue.u_ready_table.*}]]
  dict set classes "adder and bypass" [list \
    $cluster0 [get_cells {u_execute.g_cluster\[0\].u_cluster.g_lane*result*}] \
    $cluster1 [get_cells {u_execute.g_cluster\[1\].u_cluster.g_lane*result*}]]
  dict set classes "cross-cluster bus" [list $cluster0 $cluster1 $cluster1 $cluster0]
  dict set classes "macro read" [list $macros {}]
  dict set classes "macro write and address" [list {} $macros]
  dict set classes "dispatch" [list [get_ports {disp_valid* disp_uop*}] {} {} [get_ports disp_credit*]]
  dict set classes "load return" [list [get_ports ld_*] {}]
  dict set classes "result ports" [list {} [get_ports {res_* cmp_*}]]
  dict set classes "control, counters and BIST" [list {} [get_cells u_control.*]]
  dict set classes "register port" [list [get_ports {reg_req reg_write reg_addr* reg_wdata*}] {} \
    {} [get_ports {reg_ack reg_rdata*}] [get_clocks reg_clk] {} {} [get_clocks reg_clk]]
}
dict set classes "all $mode" [list {} {}]

# Return the worst path end of one pair, or nothing.
proc worst_end {from to delay} {
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {$from ne {}} {
    lappend options -from $from
  }
  if {$to ne {}} {
    lappend options -to $to
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    return {}
  }
  return [lindex $ends 0]
}

# Count the cells that a path passes, its launching register aside.
proc path_depth {end} {
  set cells 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [expr {max(0, $cells - 1)}]
}

# write the worst setup path of each class, and hold for the whole mode
set stream [open $output w]
puts $stream "class\tmode\tcorner\tcheck\tslack_ps\tdepth\tstart\tend"
dict for {class pairs} $classes {
  set checks [list max setup]
  if {[string match "all *" $class]} {
    lappend checks min hold
  }
  foreach {delay check} $checks {
    set worst {}
    foreach {from to} $pairs {
      set end [worst_end $from $to $delay]
      if {$end ne {} && ($worst eq {} || [get_property $end slack] < [get_property $worst slack])} {
        set worst $end
      }
    }
    if {$worst eq {}} {
      error "path classes: no $check path in class $class"
    }
    set line [list $class $mode $corner $check [format %.1f [get_property $worst slack]] [path_depth $worst] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $stream [join $line \t]
    puts "path classes: [join $line { | }]"
  }
}
close $stream
