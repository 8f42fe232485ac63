# Scan chain stitching

# Chains are cut from one serpentine walk over each group's flops, so every
# chain covers a compact stripe of the group. The flops have QN only, so each
# stage inverts the shifted bit.
set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Find the topmost clock gate above a clock pin, through buffers and gates.
proc clock_root {net} {
  global clock_root_cache
  set start $net
  set root ""
  while {$net ne "NULL"} {
    if {[info exists clock_root_cache($net)]} {
      if {$clock_root_cache($net) ne ""} {
        set root $clock_root_cache($net)
      }
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_root_cache($start) $root
  return $root
}

proc gate_group {gate} {
  global SCAN_PORT_GATE SCAN_PORT_GROUP
  set name [$gate getName]
  if {[regexp -nocase $SCAN_PORT_GATE $name]} {
    return $SCAN_PORT_GROUP
  }
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] == 0} {
    error "clock gate $name has no group index"
  }
  return [lindex $numbers 0]
}

# Walk stripes from south to north, east and west in turn.
proc serpentine {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# sort scan flops into groups by their clock gate
set members {}
set port_members {}
set unchained {}
set gate_names {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_root [[$inst findITerm CLK] getNet]]
  if {$gate eq ""} {
    lappend unchained $inst
    continue
  }
  set group [gate_group $gate]
  dict set gate_names [$gate getName] $group
  if {[regexp -nocase $SCAN_PORT_GATE [$gate getName]]} {
    dict lappend port_members $group $inst
  } else {
    dict lappend members $group $inst
  }
}
dict for {gate group} $gate_names {
  puts "scan: clock gate $gate feeds group $group"
}
foreach inst $unchained {
  puts "scan: [$inst getName] is on no group clock and stays off the chains"
}

# order each group and cut it into equal chains
set chains_per_group [expr {$SCAN_CHAINS / $SCAN_GROUPS}]
set stripe [um $SCAN_STRIPE]
set chain_list {}
for {set group 0} {$group < $SCAN_GROUPS} {incr group} {
  set flops {}
  if {[dict exists $port_members $group]} {
    set flops [serpentine [dict get $port_members $group] $stripe]
  }
  if {[dict exists $members $group]} {
    lappend flops {*}[serpentine [dict get $members $group] $stripe]
  }
  if {[llength $flops] < $chains_per_group} {
    error "group $group has [llength $flops] flops"
  }
  set count [llength $flops]
  set start 0
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set length [expr {$count / $chains_per_group + ($part < $count % $chains_per_group ? 1 : 0)}]
    set chain [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # keep a synchronizer stage off the chain end
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![regexp -nocase $SYNC_FLOP [[lindex $chain $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain of group $group holds synchronizer flops only"
    }
    if {$index != $last} {
      set swap [lindex $chain $index]
      lset chain $index [lindex $chain $last]
      lset chain $last $swap
    }
    lappend chain_list [list $group $chain]
  }
}

# End every chain on a flop with a reset, so that scan_out is known after
# reset. A chain without one trades its last flop for one of a neighbour of
# its group, which keeps the lengths and costs one detour.
proc resets_in {chain} {
  global RESET_FLOP SYNC_FLOP
  set found {}
  set index 0
  foreach inst $chain {
    set name [$inst getName]
    if {[regexp $RESET_FLOP $name] && ![regexp -nocase $SYNC_FLOP $name]} {
      lappend found $index
    }
    incr index
  }
  return $found
}

for {set chain 0} {$chain < [llength $chain_list]} {incr chain} {
  lassign [lindex $chain_list $chain] group flops
  set last [expr {[llength $flops] - 1}]
  set found [resets_in $flops]
  if {[llength $found] > 0} {
    continue
  }
  set donor ""
  foreach offset {1 -1 2 -2 3 -3} {
    set other [expr {$chain + $offset}]
    if {$other < 0 || $other >= [llength $chain_list] || [lindex $chain_list $other 0] != $group} {
      continue
    }
    set other_flops [lindex $chain_list $other 1]
    set other_found [resets_in $other_flops]
    if {[llength $other_found] < 2} {
      continue
    }
    # the donor's reset flop nearest to this chain's end in the walk
    set position [expr {$offset > 0 ? [lindex $other_found 0] : [lindex $other_found end-1]}]
    set donor [list $other $position]
    break
  }
  if {$donor eq ""} {
    error "scan: no chain of group $group can give chain $chain a flop with a reset"
  }
  lassign $donor other position
  set other_flops [lindex $chain_list $other 1]
  set taken [lindex $other_flops $position]
  lset other_flops $position [lindex $flops $last]
  lset flops $last $taken
  lset chain_list $other 1 $other_flops
  lset chain_list $chain 1 $flops
  puts "scan: chain $chain takes [$taken getName] from chain $other to end on a flop with a reset"
}

# Return the parity of the inversions from a port to the value that a flop
# stores, through buffers, inverters and flops (whose QN inverts), and the
# port's name.
proc stored_parity {inst} {
  set parity 0
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $parity [$bterm getName]]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      error "scan: no driver of [$net getName] before [$inst getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      set parity [expr {1 - $parity}]
      set net [[$cell findITerm D] getNet]
    } elseif {[regexp {^INV} $master]} {
      set parity [expr {1 - $parity}]
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan: [$inst getName] is reached through $master [$cell getName], not through buffers and flops"
    }
  }
  error "scan: no port within 16 cells of [$inst getName]"
}

# The core reset synchronizer's output stage heads a chain. With scan_in
# held at 0, the first stage stores 0 after one shift edge and the second
# stores 1 after two, since each stage inverts; the stage is put where it
# stores the value that its port takes for reset. Capture edges after any
# shift of zeros then reset the core, so the state that the shift leaves in
# the pipelines never reaches a completion or a result once the clocks
# return to functional mode.
set head_flop ""
set head_chain ""
for {set chain 0} {$chain < [llength $chain_list]} {incr chain} {
  set flops [lindex $chain_list $chain 1]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    if {[regexp $CHAIN_HEAD_FLOP [[lindex $flops $index] getName]]} {
      if {$head_flop ne ""} {
        error "scan: two flops match $CHAIN_HEAD_FLOP"
      }
      set head_flop [lindex $flops $index]
      set head_chain $chain
      set head_index $index
    }
  }
}
if {$head_flop eq ""} {
  error "scan: no flop on the chains matches $CHAIN_HEAD_FLOP"
}
lassign [stored_parity $head_flop] parity port
if {$port ne $CHAIN_HEAD_PORT} {
  error "scan: [$head_flop getName] stores $port, not $CHAIN_HEAD_PORT"
}
set CHAIN_HEAD_INDEX [expr {$CHAIN_HEAD_VALUE ^ $parity}]
set flops [lreplace [lindex $chain_list $head_chain 1] $head_index $head_index]
set flops [linsert $flops $CHAIN_HEAD_INDEX $head_flop]
lset chain_list $head_chain 1 $flops
puts "scan: [$head_flop getName] stores $port with [expr {$parity ? {one inversion} : {no inversion}}],\
  moved from position $head_index to $CHAIN_HEAD_INDEX of chain $head_chain"

# free the scan outputs from their tie cells
set tie_nets {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set bterm [port_net "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    lappend tie_nets $net
  }
}
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# connect scan_in, QN to SI, and the last QN to scan_out
set chain 0
set scan_chains {}
foreach entry $chain_list {
  lassign $entry group flops
  set scan_in [port_net "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set names {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    lappend names [$inst getName]
  }
  [port_net "scan_out\[$chain\]"] connect $net
  lappend scan_chains [list $group $names]
  puts "scan: chain $chain of group $group, [llength $flops] flops"
  incr chain
}
