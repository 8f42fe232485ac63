# Koshi-IEX abstract and scan definition

source [file join [file dirname [info script]] load.tcl]
source $FLOW_DIR/settings/views.tcl
set_thread_count $VIEW_THREADS
set views $::env(VIEWS_DIR)
file mkdir $views
read_stage 6_final [list slow]
set block [ord::get_db_block]
set die [$block getDieArea]

# Open the M7 bands and close the rest of M7 in this session only. The
# bands are routing blockages of the block, and the abstract must leave them
# free for the buses that they are kept for, while the M7 between them
# carries the block's signals and via stacks.
set band_layer [[ord::get_db_tech] findLayer $BAND_LAYER]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer} {
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
  error "abstract: no $BAND_LAYER band found in the database"
}
set x [$die xMin]
foreach band $bands {
  lassign $band x1 x2
  puts "abstract: $BAND_LAYER band open from [dbu_to_um $x1] to [dbu_to_um $x2] um"
  if {$x1 > $x} {
    odb::dbObstruction_create $block $band_layer $x [$die yMin] $x1 [$die yMax]
  }
  set x $x2
}
if {$x < [$die xMax]} {
  odb::dbObstruction_create $block $band_layer $x [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef $views/$DESIGN.lef.raw

# Drop the obstruction that the writer merges over the supply straps on the
# pin layer. Those straps are the supply pins, and the top could not land on
# them under it.
set source [open $views/$DESIGN.lef.raw]
set target [open $views/$DESIGN.lef w]
set obstruction 0
set layer {}
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[regexp {^  (OBS|END)\M} $line -> word]} {
    set obstruction [expr {$word eq "OBS"}]
    set layer {}
  }
  if {$obstruction} {
    regexp {^\s+LAYER (\S+)} $line -> layer
    if {$layer eq $SUPPLY_PIN_LAYER} {
      continue
    }
  }
  puts $target $line
}
close $source
close $target
file delete $views/$DESIGN.lef.raw
puts "abstract: $views/$DESIGN.lef written"

# Scan definition

proc liberty_cell {master} {
  return [sta::find_liberty_cell [$master getName]]
}

# Return the scan inputs and scan outputs that a net reaches through buffers
# and inverters, each with the number of inverters on the way.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set cell [liberty_cell $master]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$iterm getInst] $inverted]
      } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted + [$cell is_inverter]}]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
  }
  return $found
}

# Return the clock gates above a register, from the nearest to the root.
proc clock_gates {inst pin} {
  set gates {}
  set iterm [$inst findITerm $pin]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$source getName]
      set iterm [$source findITerm CLK]
      continue
    }
    set cell [liberty_cell $master]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      break
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
  return $gates
}

# read the chain file
set chains {}
set stream [open $BUILD_DIR/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) group (\d+) length (\d+) in (\S+) out (\S+)$} $line -> chain group length in out]} {
    dict set chains $chain [dict create group $group length $length in $in out $out flops {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> flop] && [info exists chain]} {
    dict with chains $chain {
      lappend flops $flop
    }
  } elseif {![regexp {^(#.*|group .*|\s*)$} $line]} {
    error "scan: unread line in scan_chains.txt: $line"
  }
}
close $stream
puts "scan: [dict size $chains] chains in the chain file"

# trace every chain from its scan input
set traced {}
dict for {chain entry} $chains {
  set bterm [$block findBTerm [dict get $entry in]]
  if {$bterm eq "NULL"} {
    error "scan: chain $chain has no port [dict get $entry in]"
  }
  set net [$bterm getNet]
  set flops {}
  set inverted 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $chain reaches [llength $loads] scan inputs after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object count
    incr inverted $count
    if {$kind eq "port"} {
      set out [$object getName]
      break
    }
    lappend flops [$object getName]
    incr inverted
    set net [[$object findITerm QN] getNet]
  }
  if {$out ne [dict get $entry out] || $flops ne [dict get $entry flops] ||
      [llength $flops] != [dict get $entry length]} {
    error "scan: chain $chain traced to $out with [llength $flops] flops, which differs from the chain file"
  }
  dict set traced $chain [dict create out $out flops $flops inverted [expr {$inverted % 2}]]
}
puts "scan: every chain traced in the database as the chain file gives it"

# the root clock gate of each flop, by group
set gates {}
dict for {chain entry} $chains {
  set group [dict get $entry group]
  foreach flop [dict get $entry flops] {
    set above [clock_gates [$block findInst $flop] CLK]
    if {[llength $above] == 0} {
      error "scan: $flop hangs on no clock gate"
    }
    set key [list $group [lindex $above end]]
    set count [expr {[dict exists $gates {*}$key] ? [dict get $gates {*}$key] : 0}]
    dict set gates {*}$key [incr count]
  }
}

# Find the registers that steer the root gates in shift, and step them
# through the first eight test-clock edges after scan_en rises.
set_case_analysis 1 [get_ports test_mode]
set enables {}
dict for {group counts} $gates {
  foreach gate [dict keys $counts] {
    dict set enables $gate [get_pins -of_objects [get_cells $gate] -filter "name == ENA"]
  }
}
set state {}
foreach start [get_fanin -to [dict values $enables] -startpoints_only -flat] {
  if {[string first / [get_full_name $start]] < 0} {
    continue
  }
  set register [get_cells -of_objects $start]
  set output [get_pins -of_objects $register -filter "direction == output"]
  dict set state [get_full_name $register] [dict create output $output \
    inverted [string equal [get_property $output lib_pin_name] QN] data [get_pins -of_objects $register -filter "name == D"]]
}
puts "scan: shift clocks steered by [join [dict keys $state] {, }]"

proc logic_value {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    error "scan: [get_full_name $pin] is not constant ($value)"
  }
  return $value
}

proc next_state {state values} {
  set next {}
  dict for {register entry} $state {
    set_case_analysis [expr {[dict get $values $register] ^ [dict get $entry inverted]}] [dict get $entry output]
  }
  dict for {register entry} $state {
    dict set next $register [logic_value [dict get $entry data]]
  }
  return $next
}

set_case_analysis 0 [get_ports scan_en]
set values {}
dict for {register entry} $state {
  dict set values $register 0
}
set values [next_state $state $values]
set_case_analysis 1 [get_ports scan_en]
set edges {}
for {set edge 0} {$edge < 8} {incr edge} {
  set next [next_state $state $values]
  dict for {gate pin} $enables {
    if {[logic_value $pin]} {
      dict lappend edges $gate $edge
    }
  }
  set values $next
}

# write the definition
set scan_file $views/${DESIGN}_scan.txt
set stream [open $scan_file w]
puts $stream "# Koshi-IEX scan definition, traced in the routed database"
puts $stream "# group GROUP edges EDGES gates GATE FLOPS ...: the test-clock edges on which the group shifts, counted from"
puts $stream "# the first after scan_en rises, and the root clock gates of its flops with the number of flops on each"
puts $stream "# chain NUMBER group GROUP length LENGTH in PORT out PORT inverting yes|no, then its flops from scan in to scan out"
dict for {group counts} $gates {
  set pattern {}
  set words {}
  dict for {gate count} $counts {
    set on [expr {[dict exists $edges $gate] ? [dict get $edges $gate] : {}}]
    if {[llength $on] != 2 || [lindex $on 1] - [lindex $on 0] != 4} {
      error "scan: gate $gate opens on edges $on, not once in four"
    }
    lappend pattern "4k+[lindex $on 0]"
    lappend words "$gate $count"
  }
  if {[llength [lsort -unique $pattern]] != 1} {
    error "scan: the gates of group $group open on different edges ($pattern)"
  }
  puts $stream "group $group edges [lindex $pattern 0] gates [join $words { }]"
  puts "scan: group $group shifts on edges [lindex $pattern 0], through [join [dict keys $counts] { and }]"
}
dict for {chain entry} $chains {
  set trace [dict get $traced $chain]
  puts $stream "chain $chain group [dict get $entry group] length [dict get $entry length] in [dict get $entry in]\
    out [dict get $entry out] inverting [expr {[dict get $trace inverted] ? {yes} : {no}}]"
  foreach flop [dict get $trace flops] {
    puts $stream "  $flop"
  }
}
close $stream
puts "scan: $scan_file written"

# copy the layout, netlist and constraints
file copy -force $BUILD_DIR/6_final.gds $BUILD_DIR/6_final.v $BUILD_DIR/scan_chains.txt $views
foreach file $VIEW_SDC_COPIES {
  file copy -force $file $views/[file tail $file]
}
puts "abstract: written"
