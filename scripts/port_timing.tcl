# Port timing of the block, flat or as its timing model

source flow/load.tcl
set views $::env(VIEWS_DIR)
set corner $::env(TIMING_CORNER)
set kind $::env(TIMING_KIND)
set output $::env(TIMING_OUT)
set_thread_count 4

# Read the routed layout with its parasitics, or the timing model inside a
# top that wires each port straight to the model's pin of that name.
if {$kind eq "flat"} {
  read_stage 6_final [list $corner]
  read_spef $views/${DESIGN}_$corner.spef
} elseif {$kind eq "model"} {
  read_liberty $::env(TIMING_MODEL)
  set source [open $views/6_final.v]
  set header {}
  set ports {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports $name
    } elseif {[llength $ports] > 0} {
      break
    }
    append header $line "\n"
  }
  close $source
  if {[llength $ports] == 0} {
    error "port timing: no port declarations in $views/6_final.v"
  }
  set connections [lmap port $ports {string cat ".$port" "($port)"}]
  set top [file rootname $output]_top.v
  set stream [open $top w]
  puts $stream [regsub "module $DESIGN " $header "module ${DESIGN}_model_top "]
  puts $stream "  $DESIGN u_block ([join $connections {, }]);\nendmodule"
  close $stream
  read_verilog $top
  link_design ${DESIGN}_model_top
} else {
  error "port timing: TIMING_KIND is $kind, not flat or model"
}
puts "port timing: $kind $corner read"

# Time the ports from the clock edge at the port in both, since the model
# has no registers for the constraints to take a mean arrival from. A flat
# run may take the constraints of another mode.
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
  read_sdc $::env(TIMING_SDC)
} else {
  read_sdc $views/$DESIGN.sdc
}
set_propagated_clock [all_clocks]

# Return 1 when a port's paths start or end at a macro, whose timing view
# is typical only.
proc reaches_macro {port direction} {
  global MACRO_MASTER
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach cell [get_cells -of_objects $pins] {
    if {[get_property $cell ref_name] eq $MACRO_MASTER} {
      return 1
    }
  }
  return 0
}

# Return the rising clock edge's arrival at a register clock pin, early and
# late, as the timer reports it.
proc clock_arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($name)]} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
      error "port timing: no rising clock arrival at $name"
    }
    set arrivals($name) [list $clock $early $late]
  }
  return $arrivals($name)
}

# Return the clock, the number of registers, the earliest and latest clock
# arrival and the mean of the midpoints at the registers behind a port.
proc port_registers {port direction} {
  if {$direction eq "input"} {
    set cells [get_cells -of_objects [get_fanout -from $port -endpoints_only -flat]]
    set pins [get_pins -of_objects $cells -filter "name == CLK"]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
    set pins [lsearch -all -inline -glob [lmap pin $pins {expr {[string match */CLK [get_full_name $pin]] ? $pin : {}}}] ?*]
  }
  if {[llength $pins] == 0} {
    return [list - 0 - - -]
  }
  set early {}
  set late {}
  set middle 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin] clock first last
    lappend early $first
    lappend late $last
    set middle [expr {$middle + ($first + $last) / 2}]
  }
  return [list $clock [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [format %.3f [expr {$middle / [llength $pins]}]]]
}

# the worst setup and hold slack of every port
set stream [open $output w]
puts $stream "port\tdirection\tsetup_ps\thold_ps\tmacro\tclock\tregisters\tearliest_ps\tlatest_ps\tmean_ps"
set count 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  set macro 0
  set registers [list - - - - -]
  if {$kind eq "flat" && $direction ne "inout" && $port ni {clk reg_clk test_clk}} {
    set macro [reaches_macro $object $direction]
    set registers [port_registers $object $direction]
  }
  puts $stream "$port\t$direction\t$setup\t$hold\t$macro\t[join $registers \t]"
  incr count
}
close $stream
puts "port timing: $count ports written to $output"
