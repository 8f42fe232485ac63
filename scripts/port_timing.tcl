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
# has no registers for the constraints to take a mean arrival from.
read_sdc $views/$DESIGN.sdc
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

# the worst setup and hold slack of every port
set stream [open $output w]
puts $stream "port\tdirection\tsetup_ps\thold_ps\tmacro"
set count 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  set macro [expr {$kind eq "flat" && $direction ne "inout" ? [reaches_macro $object $direction] : 0}]
  puts $stream "$port\t$direction\t$setup\t$hold\t$macro"
  incr count
}
close $stream
puts "port timing: $count ports written to $output"
