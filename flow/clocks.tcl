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

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffer the macro clock at each macro, for each side and at the gate, and
# make the macro pins lead the registers' mean arrival by the given time.
proc lead_macro_clock {mux gate macro_pins lead tolerance} {
  global MACRO_PIN_BUFFER MACRO_SIDE_BUFFER MACRO_ROOT_BUFFER MACRO_DELAY_BUFFER
  lassign [$gate getLocation] gate_x gate_y
  set gate_location [list [dbu_to_um $gate_x] [dbu_to_um $gate_y]]

  # buffer each macro beside its clock pins
  set macros {}
  foreach iterm $macro_pins {
    dict lappend macros [$iterm getInst] $iterm
  }
  set sides {}
  set index 0
  dict for {macro iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $MACRO_PIN_BUFFER -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name macro_clock_pin$index -net_name macro_clock_pin$index]
    dict lappend sides [expr {$x < $gate_x ? "west" : "east"}] [list [get_full_name $buffer] $x $y]
    incr index
  }

  # drive each side's buffers from their middle
  dict for {side buffers} $sides {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $buffers {lindex $entry 1}]] / [llength $buffers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $buffers {lindex $entry 2}]] / [llength $buffers]}]
    insert_buffer -buffer_cell $MACRO_SIDE_BUFFER -load_pins [lmap entry $buffers {get_pins "[lindex $entry 0]/A"}] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name macro_clock_$side -net_name macro_clock_$side
  }

  # drive the sides from the gate
  insert_buffer -buffer_cell $MACRO_ROOT_BUFFER -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
    -location $gate_location -buffer_name macro_clock_root -net_name macro_clock_root
  estimate_parasitics -placement

  # Delay the macros or the registers until the smaller lead over the corners
  # is right. The registers are delayed between the multiplexer and the tree.
  set registers [register_clock_pins]
  set pins [lmap iterm $macro_pins {sta_pin $iterm}]
  for {set step 0} {$step < 16} {incr step} {
    set gaps {}
    foreach corner [sta::scenes] {
      set name [$corner name]
      set gap [expr {[mean_arrival $registers clk $name] - [mean_arrival $pins clk $name]}]
      puts [format "macro clock: lead %.1f ps at %s" $gap $name]
      lappend gaps $gap
    }
    set gap [tcl::mathfunc::min {*}$gaps]
    if {$gap > $lead + $tolerance} {
      insert_buffer -buffer_cell $MACRO_DELAY_BUFFER -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
        -location $gate_location -buffer_name macro_clock_delay$step -net_name macro_clock_delay$step
    } elseif {$gap < $lead - $tolerance} {
      delay_root $mux $gate register_clock_delay$step
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "macro clock: lead %.1f ps at the nearer corner, %.1f ps at the other" $gap [tcl::mathfunc::max {*}$gaps]]
}

# Put a delay between a root multiplexer and all it drives but one cell.
proc delay_root {mux kept name} {
  global MACRO_DELAY_BUFFER
  set loads {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $kept} {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $MACRO_DELAY_BUFFER -load_pins $loads -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name $name -net_name $name
}

# Delay the register-port root until its registers meet the core registers'
# mean arrival, since test_clk times paths between the two in capture.
proc balance_port_clock {mux tolerance} {
  set registers [register_clock_pins]
  set port_registers {}
  foreach pin $registers {
    if {[clock_arrival $pin reg_clk slow] ne ""} {
      lappend port_registers $pin
    }
  }
  for {set step 0} {$step < 16} {incr step} {
    set gap [expr {[mean_arrival $registers clk slow] - [mean_arrival $port_registers reg_clk slow]}]
    puts [format "port clock: %d registers %.1f ps ahead of the core at slow" [llength $port_registers] $gap]
    if {$gap < $tolerance} {
      break
    }
    delay_root $mux "" port_clock_delay$step
    estimate_parasitics -placement
  }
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
