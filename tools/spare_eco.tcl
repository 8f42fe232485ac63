# Metal-only ECO on spare cells

source [file join [file dirname [info script]] .. flow load.tcl]
source $FLOW_DIR/settings/route.tcl
source $FLOW_DIR/settings/finish.tcl
read_libraries
read_db $::env(SPARE_ECO_DB)
set block [ord::get_db_block]
set out $::env(SPARE_ECO_OUT)
puts "spare eco: $::env(SPARE_ECO_EDITS) on $::env(SPARE_ECO_DB)"

# note every cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "spare eco: $inst_name has no signal pin $pin"
  }
  return $iterm
}

proc island_net {inst_name level} {
  if {![regexp {^(spare_\d+)_} $inst_name -> island] || $level ni {high low}} {
    error "spare eco: $inst_name $level names no spare tie"
  }
  return [[ord::get_db_block] findNet ${island}_$level]
}

# Move a pin onto a net, or leave it open for the net NULL. The tie nets
# keep dont_touch for the spares that stay unused.
proc move_pin {iterm net} {
  global touched touched_cells
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  dict set touched_cells [$inst getName] $inst
  set nets [lsearch -all -inline -not -exact [list $net $old] NULL]
  set kept [lmap item $nets {$item isDoNotTouch}]
  foreach item $nets {
    $item setDoNotTouch 0
    dict set touched [$item getName] $item
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach item $nets keep $kept {
    $item setDoNotTouch $keep
  }
}

# The global router notes every net that the edits change from here on.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTE_LAYER_ADJUSTMENT
global_route -start_incremental

# apply the edit list
set touched [dict create]
set touched_cells [dict create]
set edits 0
set file [open $::env(SPARE_ECO_EDITS)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    net {
      lassign $words - name
      if {[$block findNet $name] ne "NULL"} {
        error "spare eco: net $name exists"
      }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $words - inst_name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "spare eco: no net $net_name"
      }
      move_pin [find_pin $inst_name $pin] $net
    }
    tie {
      lassign $words - inst_name pin level
      move_pin [find_pin $inst_name $pin] [island_net $inst_name $level]
    }
    open {
      lassign $words - inst_name pin
      set iterm [find_pin $inst_name $pin]
      if {![string match spare_* $inst_name] || [$iterm getIoType] ne "OUTPUT"} {
        error "spare eco: only a spare's output may be left open, not $inst_name/$pin"
      }
      move_pin $iterm NULL
    }
    default {
      error "spare eco: unknown edit: $line"
    }
  }
  puts "spare eco: $line"
  incr edits
}
close $file
puts "spare eco: $edits edits, [dict size $touched] nets touched"

# Every touched net needs one driver, and every input of its cells a net.
# A net left without pins goes.
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    puts "spare eco: net $name left empty and removed"
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 && $loads > 0} {
    error "spare eco: net $name has $drivers drivers and $loads loads"
  }
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] ni {POWER GROUND} && [$pin getNet] eq "NULL"} {
        error "spare eco: [[$iterm getInst] getName]/[[$pin getMTerm] getName] is left open"
      }
    }
  }
}

# A spare that is left unused, with its outputs open, is kept from repair
# again, but for the flop.
dict for {name inst} $touched_cells {
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open && [string match spare_* $name] && ![string match spare_*_flop_* $name]} {
    $inst setDoNotTouch 1
  }
}

# route the touched nets again, the others as they are
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
file delete -force $out/drc.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter $ROUTE_END_ITERATION -or_seed $ROUTE_SEED -verbose 1
# The kit gives no antenna rules, so there is no antenna check to stop on.

# A fault hook may damage the routed result here, so that each stop below
# is seen to fail.
if {[info exists ::env(SPARE_ECO_HOOK)] && $::env(SPARE_ECO_HOOK) ne ""} {
  puts "spare eco: fault hook $::env(SPARE_ECO_HOOK)"
  source $::env(SPARE_ECO_HOOK)
}

# every touched net with two pins or more must carry a wire again
set unrouted {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "spare eco: [llength $unrouted] touched nets have no wire, such as [lindex $unrouted 0]"
}

# no cell may have moved, changed or come and gone
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "spare eco: $changed cells moved, changed or added, and the ECO is metal-only"
}
if {![file exists $out/drc.rpt]} {
  error "spare eco: the router wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $out/drc.rpt]]]]
puts "spare eco: no cell moved, $violations routing violations, every touched net routed"
if {$violations > 0} {
  error "spare eco: $violations routing violations, see $out/drc.rpt"
}

# write the patched layout and netlist
write_db $out/koshi_iex_eco.odb
write_def $out/koshi_iex_eco.def
write_verilog -remove_cells $FILL_CELLS $out/koshi_iex_eco.v
set lefs [concat [list $TECH_LEF] $CELL_LEFS [list $MACRO_LEF]]
exec klayout -zz -r $FLOW_DIR/gds_merge.py -rd def=$out/koshi_iex_eco.def -rd gds=$out/koshi_iex_eco.gds \
  -rd lyt=$LAYER_TECH -rd lefs=$lefs -rd cells=$GDS_FILES -rd allow_empty=$GDS_ALLOW_EMPTY >@ stdout 2>@ stderr
puts "spare eco: database, DEF, netlist and GDS in $out"
