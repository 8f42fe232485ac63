# Clock network helpers

# Return the cell that joins two clock ports, the multiplexer of a root.
proc clock_mux {port other} {
  set block [ord::get_db_block]
  set other_net [[$block findBTerm $other] getNet]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq $other_net} {
        return $inst
      }
    }
  }
  error "no cell joins $port and $other"
}

proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Return the sinks of the macro clock on a net: the macros' clock pins, and
# the clock pins of the gates that each clock one macro alone.
proc macro_clock_sinks {net} {
  set sinks [macro_clock_pins $net]
  foreach gate [clock_gates $net] {
    if {[llength [macro_clock_pins [[$gate findITerm GCLK] getNet]]] > 0} {
      lappend sinks [$gate findITerm CLK]
    }
  }
  return $sinks
}

# Return the macros' clock pins at or behind the sinks.
proc sink_macro_pins {sinks} {
  set pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      lappend pins {*}[macro_clock_pins [[$inst findITerm GCLK] getNet]]
    }
  }
  return $pins
}

proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Put a cell on the free site nearest to a point and hold it there.
proc place_on_row {inst x y} {
  set best ""
  set best_distance 0
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set clamped_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($clamped_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
      set best_x $clamped_x
    }
  }
  set box [$best getBBox]
  set site_w [[$best getSite] getWidth]
  set start [expr {[$box xMin] + (($best_x - [$box xMin]) / $site_w) * $site_w}]

  # step along the row past fixed cells
  set fixed {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other isFixed] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend fixed [$other_box xMin] [$other_box xMax]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    set candidate [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_w}]
    set free [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
    foreach {x1 x2} $fixed {
      if {$candidate < $x2 && $candidate + $width > $x1} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "no free site near [$inst getName]"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$best getOrient]
  $inst setLocation $candidate [$box yMin]
  $inst setPlacementStatus FIRM
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the arrival of a clock edge at a pin, midway between early and late.
proc clock_arrival {pin clock corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {pins clock corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Return the clock pins of the registers, but for the unused spare flops set
# apart by the stage checks, whose clock pins are tied.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {([string match SDF* $cell] || [string match DFF* $cell]) && \
        [set_apart_reason [get_full_name [$pin instance]]] eq ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffer the macro clock at each macro, for each side and at the gate, and
# bring the lead of the macro pins over the registers' mean arrival into its
# window at each corner.
proc lead_macro_clock {mux gate macro_sinks window} {
  global MACRO_PIN_BUFFER MACRO_SIDE_BUFFER MACRO_ROOT_BUFFER MACRO_DELAY_BUFFER MACRO_GATE_CELL MACRO_SIDE_HALVES
  lassign [$gate getLocation] gate_x gate_y
  set gate_location [list [dbu_to_um $gate_x] [dbu_to_um $gate_y]]

  # Drive each macro from beside its clock pins: a macro's own clock gate,
  # put there and sized to drive the pins, or else a buffer.
  set macros {}
  foreach iterm $macro_sinks {
    dict lappend macros [$iterm getInst] $iterm
  }
  set gate_master [[ord::get_db] findMaster $MACRO_GATE_CELL]
  if {$gate_master eq "NULL"} {
    error "macro clock: no cell $MACRO_GATE_CELL"
  }
  set sides {}
  set side_pins {}
  set side_buffers {}
  set index 0
  dict for {macro iterms} $macros {
    if {[[$macro getMaster] isBlock]} {
      lassign [[lindex $iterms 0] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $MACRO_PIN_BUFFER -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name macro_clock_pin$index -net_name macro_clock_pin$index]
      set input "[get_full_name $buffer]/A"
    } else {
      set pins [macro_clock_pins [[$macro findITerm GCLK] getNet]]
      lassign [[lindex $pins 0] getAvgXY] found x y
      $macro swapMaster $gate_master
      place_on_row $macro $x $y
      set input "[$macro getName]/CLK"
    }
    set side [expr {$x < $gate_x ? "west" : "east"}]
    if {$MACRO_SIDE_HALVES} {
      set side [expr {$y < $gate_y ? "south" : "north"}]_$side
    }
    dict lappend sides $side [list $input $x $y]
    dict lappend side_pins $side {*}[sink_macro_pins $iterms]
    incr index
  }

  # drive each side's macros from their middle
  dict for {side inputs} $sides {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $inputs {lindex $entry 1}]] / [llength $inputs]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $inputs {lindex $entry 2}]] / [llength $inputs]}]
    set buffer [insert_buffer -buffer_cell $MACRO_SIDE_BUFFER -load_pins [lmap entry $inputs {get_pins [lindex $entry 0]}] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name macro_clock_$side -net_name macro_clock_$side]
    dict set side_buffers $side [list [get_full_name $buffer] $x $y]
  }

  # drive the sides from the gate
  insert_buffer -buffer_cell $MACRO_ROOT_BUFFER -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
    -location $gate_location -buffer_name macro_clock_root -net_name macro_clock_root
  estimate_parasitics -placement

  # Delay the macros, the registers or both. Each round finds the numbers of
  # macro and register steps that bring the corner farthest from its aim
  # nearest to it, by the change of one step seen so far, puts them in and
  # measures again; the corners differ in what a step of each kind adds.
  global REGISTER_DELAY_BUFFER MACRO_DELAY_STEP REGISTER_DELAY_STEP MACRO_CLOCK_ROUTE_RISE MACRO_REGISTER_STEPS
  global MACRO_ROOT_STEPS MACRO_CLOCK_LEAD_AIM
  set registers [register_clock_pins]
  set pins [lmap iterm [sink_macro_pins $macro_sinks] {sta_pin $iterm}]
  set corners [lmap corner [sta::scenes] {$corner name}]
  set step_macro [dict map {corner step} $MACRO_DELAY_STEP {expr {-$step}}]
  set step_register $REGISTER_DELAY_STEP
  set targets [dict map {corner rise} $MACRO_CLOCK_ROUTE_RISE {
    expr {[dict get $MACRO_CLOCK_LEAD_AIM $corner] - $rise}
  }]
  set made 0

  # put the register tree's root delays in first
  global REGISTER_ROOT_DELAYS
  for {set index 0} {$index < $REGISTER_ROOT_DELAYS} {incr index} {
    delay_root $mux $gate register_clock_delay$made $REGISTER_DELAY_BUFFER
    incr made
  }
  estimate_parasitics -placement
  set leads [macro_leads $registers $pins $corners]
  dict for {corner value} $leads {
    puts [format "macro clock: lead %.1f ps at %s after %d root delays, before the steps, aiming at %.1f ps" $value \
      $corner $REGISTER_ROOT_DELAYS [dict get $targets $corner]]
  }
  set register_steps 0
  for {set round 0} {$round < 4} {incr round} {
    set best {0 0}
    set best_error [lead_error $leads $targets]
    for {set macros 0} {$macros <= $MACRO_ROOT_STEPS} {incr macros} {
      for {set steps 0} {$steps <= $MACRO_REGISTER_STEPS - $register_steps} {incr steps} {
        set error [lead_error [dict map {corner value} $leads {expr {$value + $macros * [dict get $step_macro $corner] \
          + $steps * [dict get $step_register $corner]}}] $targets]
        if {$error < $best_error - 1.0} {
          set best [list $macros $steps]
          set best_error $error
        }
      }
    }
    lassign $best macros steps
    if {$macros + $steps == 0} {
      break
    }
    for {set index 0} {$index < $macros} {incr index} {
      insert_buffer -buffer_cell $MACRO_DELAY_BUFFER -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
        -location $gate_location -buffer_name macro_clock_delay$made -net_name macro_clock_delay$made
      incr made
    }
    for {set index 0} {$index < $steps} {incr index} {
      delay_root $mux $gate register_clock_delay$made $REGISTER_DELAY_BUFFER
      incr made
      incr register_steps
    }
    estimate_parasitics -placement
    set before $leads
    set leads [macro_leads $registers $pins $corners]
    set seen [dict map {corner value} $leads {expr {$value - [dict get $before $corner]}}]
    if {$steps == 0} {
      set step_macro [dict map {corner value} $seen {expr {$value / $macros}}]
    } elseif {$macros == 0} {
      set step_register [dict map {corner value} $seen {expr {$value / $steps}}]
    }
    puts [format "macro clock: round %d adds %d macro and %d register steps, lead now %s" $round $macros $steps \
      [join [lmap {corner value} $leads {format "%.1f ps at %s" $value $corner}] ", "]]
  }
  # Trim each side: delays ahead of a side's buffer bring the lead of its
  # macros nearest to the aim, each side with its own routed rise, since the
  # sides' wires differ. Each delay's measured change replaces the guess for
  # the next. No delay takes a side's expected routed lead within
  # MACRO_TRIM_FLOOR of the window's bottom at either corner.
  global MACRO_TRIM_BUFFER MACRO_TRIM_STEP MACRO_CLOCK_SIDE_RISE
  set trim_step [dict map {corner value} $MACRO_TRIM_STEP {expr {-$value}}]
  foreach side [lsort [dict keys $side_buffers]] {
    lassign [dict get $side_buffers $side] buffer x y
    set pins [lmap iterm [dict get $side_pins $side] {sta_pin $iterm}]
    set side_leads [macro_leads $registers $pins $corners]
    set rise $MACRO_CLOCK_ROUTE_RISE
    if {[dict exists $MACRO_CLOCK_SIDE_RISE $side]} {
      set rise [dict get $MACRO_CLOCK_SIDE_RISE $side]
    }
    set side_targets [dict map {corner value} $rise {expr {[dict get $MACRO_CLOCK_LEAD_AIM $corner] - $value}}]
    set step $trim_step
    set count 0
    while {$count < 3} {
      set error [lead_error $side_leads $side_targets]
      set next [dict map {corner value} $side_leads {expr {$value + [dict get $step $corner]}}]
      if {[lead_error $next $side_targets] >= $error - 1.0 || ![keeps_floor $next $rise $window]} {
        break
      }
      insert_buffer -buffer_cell $MACRO_TRIM_BUFFER -load_pins [get_pins $buffer/A] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name macro_clock_trim_$side -net_name macro_clock_trim_$side
      estimate_parasitics -placement
      incr count
      set before $side_leads
      set side_leads [macro_leads $registers $pins $corners]
      set step [dict map {corner value} $side_leads {expr {$value - [dict get $before $corner]}}]

      # take back a trim that went further than its guess, below the floor
      if {![keeps_floor $side_leads $rise $window]} {
        set trim [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] \
          -filter "direction == output"]]
        if {[llength $trim] != 1 || ![string match macro_clock_trim_* [get_full_name $trim]]} {
          error "macro clock: no single trim in front of $buffer"
        }
        puts "macro clock: side $side, trim [get_full_name $trim] taken back, below the floor"
        remove_buffers $trim
        estimate_parasitics -placement
        incr count -1
        set side_leads [macro_leads $registers $pins $corners]
        break
      }
    }
    set best $count
    set after [macro_leads $registers $pins $corners]
    puts [format "macro clock: side %s, %d macro pins, %d trim steps, lead %s" $side [llength $pins] $best \
      [join [lmap {corner value} $after {format "%.1f ps at %s" $value $corner}] ", "]]
  }
  set leads [macro_leads $registers [lmap iterm [sink_macro_pins $macro_sinks] {sta_pin $iterm}] $corners]

  dict for {corner value} $leads {
    lassign [dict get $window $corner] low high
    set routed [expr {$value + [dict get $MACRO_CLOCK_ROUTE_RISE $corner]}]
    if {$routed < $low || $routed > $high} {
      puts [format "macro clock: WARNING lead of %.1f ps expected at %s after routing, outside %s to %s ps" \
        $routed $corner $low $high]
    }
  }
  dict for {corner value} $leads {
    puts [format "macro clock: lead %.1f ps at %s" $value $corner]
  }
}

# Return the macro clock lead over the registers' mean at each corner.
proc macro_leads {registers pins corners} {
  set leads {}
  foreach corner $corners {
    dict set leads $corner [expr {[mean_arrival $registers clk $corner] - [mean_arrival $pins clk $corner]}]
  }
  return $leads
}

# Return 1 when every corner's lead, with the routed rise, stays at least
# MACRO_TRIM_FLOOR above the window's bottom.
proc keeps_floor {leads rise window} {
  global MACRO_TRIM_FLOOR
  dict for {corner value} $leads {
    if {$value + [dict get $rise $corner] < [lindex [dict get $window $corner] 0] + $MACRO_TRIM_FLOOR} {
      return 0
    }
  }
  return 1
}

proc lead_error {leads targets} {
  return [tcl::mathfunc::max {*}[lmap {corner value} $leads {expr {abs($value - [dict get $targets $corner])}}]]
}

# Put a delay between a root multiplexer and all it drives but one cell.
proc delay_root {mux kept name cell} {
  set loads {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $kept} {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name $name -net_name $name
}

# Balance the register-port registers against the core's: against the core
# registers' mean of clk in func and group 0's mean of test_clk in the test
# modes, at both corners. Three delays serve: after the port multiplexer
# (both modes), ahead of it on its reg_clk pins (func alone) and ahead of it
# on its test_clk pins (test modes alone). Each step takes the one that
# brings the worst of the four gaps nearest to zero, by the change that each
# kind last made, until none brings it nearer.
proc balance_port_clock {mux func_pins test_pins chain_file} {
  global PORT_CLOCK_TARGET PORT_DELAY_BUFFER PORT_DELAY_STEP
  set registers [register_clock_pins]
  set port_registers {}
  set core_registers {}
  foreach pin $registers {
    if {[clock_arrival $pin reg_clk slow] ne ""} {
      lappend port_registers $pin
    } else {
      lappend core_registers $pin
    }
  }
  set group_registers {}
  foreach pin [group_clock_pins $chain_file 0] {
    if {[lsearch -exact $port_registers $pin] < 0} {
      lappend group_registers $pin
    }
  }
  set corners [lmap corner [sta::scenes] {$corner name}]
  set change {}
  foreach corner $corners {
    set step [dict get $PORT_DELAY_STEP $corner]
    dict set change root [list func $corner] [expr {-$step}]
    dict set change root [list test $corner] [expr {-$step}]
    dict set change func [list func $corner] [expr {-$step}]
    dict set change func [list test $corner] 0.0
    dict set change test [list func $corner] 0.0
    dict set change test [list test $corner] [expr {-$step}]
  }
  set gaps [port_gaps $core_registers $group_registers $port_registers $corners]
  lassign [$mux getLocation] x y
  set location [list [dbu_to_um $x] [dbu_to_um $y]]
  for {set step 0} {$step < 32} {incr step} {
    set worst [worst_gap $gaps]
    set best ""
    foreach kind {root func test} {
      set error [worst_gap [dict map {key value} $gaps {expr {$value + [dict get $change $kind $key]}}]]
      if {$error < $worst - 0.5 && ($best eq "" || $error < $best_error)} {
        set best $kind
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    set name port_clock_${best}_delay$step
    switch $best {
      root {
        delay_root $mux "" $name $PORT_DELAY_BUFFER
      }
      func {
        insert_buffer -buffer_cell $PORT_DELAY_BUFFER -load_pins [mux_pins $mux $func_pins] -location $location \
          -buffer_name $name -net_name $name
      }
      test {
        insert_buffer -buffer_cell $PORT_DELAY_BUFFER -load_pins [mux_pins $mux $test_pins] -location $location \
          -buffer_name $name -net_name $name
      }
    }
    estimate_parasitics -placement
    set before $gaps
    set gaps [port_gaps $core_registers $group_registers $port_registers $corners]
    dict set change $best [dict map {key value} $gaps {expr {$value - [dict get $before $key]}}]
    puts "port clock: step $step delays the $best side"
  }
  if {[worst_gap $gaps] > $PORT_CLOCK_TARGET} {
    puts "port clock: WARNING a gap is over $PORT_CLOCK_TARGET ps"
  }
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $gaps] {expr {abs($value)}}]]
}

# Return the sta pins of a cell's inputs by their names in the cell.
proc mux_pins {inst names} {
  return [lmap name $names {sta_pin [$inst findITerm $name]}]
}

# Return the names of a cell's inputs that a port's net reaches.
proc port_inputs {inst port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      lappend names [[$iterm getMTerm] getName]
    }
  }
  if {[llength $names] == 0} {
    error "$port reaches no input of [$inst getName]"
  }
  return $names
}

# Hang the port multiplexer's test_clk inputs on the net that drives the core
# multiplexer's, and remove the buffers left without a load. The tree builder
# balances test_clk over both roots by delaying the port branch, which is
# shallow while the tree is built; the port's own delays balance it after.
proc join_test_clock {core_mux core_pins port_mux port_pins} {
  set net [[$core_mux findITerm [lindex $core_pins 0]] getNet]
  set old {}
  foreach name $port_pins {
    set iterm [$port_mux findITerm $name]
    lappend old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  set removed 0
  set nets [lsort -unique $old]
  while {[llength $nets] > 0} {
    set next {}
    foreach old_net $nets {
      if {[llength [$old_net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![[$driver getMaster] isCore] || \
          ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      incr removed
      lappend next $input
    }
    set nets [lsort -unique $next]
  }
  puts "test clock: [$port_mux getName] hung on [$net getName], $removed buffers removed"
}

# Return how far the port registers' mean arrival lies before the core's, by
# mode and corner: clk against reg_clk in func, test_clk in the test modes.
proc port_gaps {core_registers group_registers port_registers corners} {
  set gaps {}
  foreach corner $corners {
    set gap [expr {[mean_arrival $core_registers clk $corner] - [mean_arrival $port_registers reg_clk $corner]}]
    dict set gaps [list func $corner] $gap
    puts [format "port clock: %d registers %.1f ps ahead of the core in func at %s" [llength $port_registers] $gap $corner]
    set gap [expr {[mean_arrival $group_registers test_clk $corner] - [mean_arrival $port_registers test_clk $corner]}]
    dict set gaps [list test $corner] $gap
    puts [format "port clock: %d registers %.1f ps ahead of group 0 in the test modes at %s" \
      [llength $port_registers] $gap $corner]
  }
  return $gaps
}

# Return the clock pins of one scan group's flops, as the chain file lists them.
proc group_clock_pins {chain_file wanted} {
  set pins {}
  set group ""
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ group (\d+)} $line -> group]} {
      continue
    }
    if {$group eq $wanted && [regexp {^\s+(\S+)$} $line -> flop]} {
      lappend pins [get_pins "$flop/CLK"]
    }
  }
  close $file
  if {[llength $pins] == 0} {
    error "no flops of group $wanted in $chain_file"
  }
  return $pins
}

# Return every hold end but the scan inputs of the flops and the scan outputs.
proc functional_hold_ends {} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend ends $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend ends $pin
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
      lappend ends $port
    }
  }
  return $ends
}

# Print the clock arrival at each scan group's flops, as the chain file lists them.
proc report_group_arrivals {chain_file} {
  set groups {}
  set group ""
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ group (\d+)} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {^\s+(\S+)$} $line -> flop]} {
      dict lappend groups $group [get_pins "$flop/CLK"]
    }
  }
  close $file
  foreach corner [sta::scenes] {
    set name [$corner name]
    dict for {group pins} $groups {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $pin clk $name]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "group %s at %s: clk arrives %.1f to %.1f ps, mean %.1f ps" $group $name \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    }
  }
}
