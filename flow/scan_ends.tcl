# Scan chain ends

# Walk back from an SI pin or a scan_out port through buffers that serve it
# alone, to the pin or port that taps the driving flop's net tree.
proc link_head {element} {
  while {1} {
    set net [$element getNet]
    if {$net eq "NULL"} {
      error "scan ends: a scan link ends on no net"
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return $element
    }
    set inst [$driver getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads != 1 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $element
    }
    set element [$inst findITerm A]
  }
}

proc element_point {element} {
  if {[string match *dbBTerm* $element]} {
    set box [$element getBBox]
  } else {
    set box [[$element getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc move_element {element net} {
  $element disconnect
  $element connect $net
}

proc flop_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan ends: no flop $name"
  }
  return $inst
}

# A flop that may end a chain has a synchronous reset and is no synchronizer
# stage, so that scan_out is known in func mode after reset.
proc can_end {name} {
  global RESET_FLOP SYNC_FLOP
  return [expr {[regexp $RESET_FLOP $name] && ![regexp -nocase $SYNC_FLOP $name]}]
}

# Give each chain that ends on a flop without a reset a new last flop. Only
# the links through that flop are rewired and no cell moves, because reordering
# the chains before the timing-driven placement cost setup at global route.
set moved 0
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  lassign [lindex $scan_chains $chain] group flops
  set tail [lindex $flops end]
  if {[can_end $tail]} {
    puts "scan ends: chain $chain ends on $tail, which has a reset"
    continue
  }
  set out_port [port_net "scan_out\[$chain\]"]
  set out_head [link_head $out_port]
  set tail_point [element_point [[flop_inst $tail] findITerm QN]]
  set out_point [element_point $out_head]

  # Take the flop of the least detour from the tail to the scan_out path,
  # from this chain or from a longer chain of the group, so the lengths of
  # the group stay within one.
  set best ""
  set best_cost ""
  for {set donor 0} {$donor < [llength $scan_chains]} {incr donor} {
    lassign [lindex $scan_chains $donor] donor_group donor_flops
    if {$donor_group != $group} {
      continue
    }
    if {$donor != $chain && [llength $donor_flops] <= [llength $flops]} {
      continue
    }
    foreach name [lrange $donor_flops 0 end-1] {
      if {![can_end $name]} {
        continue
      }
      set point [element_point [[flop_inst $name] findITerm QN]]
      set cost [expr {[distance $tail_point $point] + [distance $point $out_point]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $donor $name]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "scan ends: group $group has no flop with a reset to end chain $chain"
  }
  lassign $best donor name
  set flop [flop_inst $name]
  set donor_flops [lindex $scan_chains $donor 1]
  set position [lsearch -exact $donor_flops $name]
  set next [lindex $donor_flops [expr {$position + 1}]]

  # find every link before rewiring any
  set flop_head [link_head [$flop findITerm SI]]
  set flop_tap [$flop_head getNet]
  set next_head [link_head [[flop_inst $next] findITerm SI]]
  set out_tap [$out_head getNet]
  set flop_net [[$flop findITerm QN] getNet]

  # join the flop's neighbours, then put it between the tail and scan_out
  move_element $next_head $flop_tap
  move_element $flop_head $out_tap
  move_element $out_head $flop_net

  # update the chain lists
  lset scan_chains $donor 1 [lreplace $donor_flops $position $position]
  set flops [lindex $scan_chains $chain 1]
  lappend flops $name
  lset scan_chains $chain 1 $flops
  incr moved
  puts [format "scan ends: chain %d now ends on %s from chain %d, detour %.1f um" $chain $name $donor \
    [dbu_to_um [expr {$best_cost - [distance $tail_point $out_point]}]]]
}
puts "scan ends: $moved chains given a new last flop"

# check the group balance
for {set group 0} {$group < $SCAN_GROUPS} {incr group} {
  set lengths {}
  foreach entry $scan_chains {
    if {[lindex $entry 0] == $group} {
      lappend lengths [llength [lindex $entry 1]]
    }
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    error "scan ends: chains of group $group have lengths $lengths"
  }
}

# the core reset synchronizer's stage still heads its chain
set head_seen 0
foreach entry $scan_chains {
  set position [lsearch -regexp [lindex $entry 1] $CHAIN_HEAD_FLOP]
  if {$position >= 0} {
    if {$position != $CHAIN_HEAD_INDEX} {
      error "scan ends: $CHAIN_HEAD_FLOP at position $position, not $CHAIN_HEAD_INDEX"
    }
    incr head_seen
  }
}
if {$head_seen != 1} {
  error "scan ends: $CHAIN_HEAD_FLOP is on $head_seen chains"
}

# write the chains as wired
set chain_file [open $BUILD_DIR/scan_chains.txt w]
puts $chain_file "# Scan chains after placement"
puts $chain_file "# Each stage shifts SI to QN, so the bit inverts at every flop."
puts $chain_file "# chain NUMBER group GROUP length LENGTH in PORT out PORT, then its flops from scan in to scan out"
for {set group 0} {$group < $SCAN_GROUPS} {incr group} {
  set gates [lsort [dict keys [dict filter $gate_names value $group]]]
  puts $chain_file "group $group chains [expr {$group * $chains_per_group}]-[expr {($group + 1) * $chains_per_group - 1}] gates [join $gates { }]"
}
set chain 0
foreach entry $scan_chains {
  lassign $entry group flops
  puts $chain_file "chain $chain group $group length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach name $flops {
    puts $chain_file "  $name"
  }
  incr chain
}
close $chain_file
