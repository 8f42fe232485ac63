# Scan flop swap

# The PDK's scan flops have a QN output only, so every plain flop must be a
# DFFHQN or DFFLQN to be swapped in place. A flop with Q stops the run.
set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# swap each flop, keeping name, nets and place
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # keep the shift phase counter off the chains
  if {[string match u_clock.phase* [$inst getName]]} {
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  } elseif {[string match DFF* $master_name]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  } else {
    continue
  }
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  lassign [$inst getOrigin] x y
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$placed} {
    $scan_inst setOrigin $x $y
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, SE on [$scan_en_net getName]"
