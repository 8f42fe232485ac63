# Trial edit lists of the spare ECO

source [file join [file dirname [info script]] .. .. flow load.tcl]
read_libraries
read_db $::env(ECO_TRIAL_DB)
set block [ord::get_db_block]
set pattern $::env(ECO_TRIAL_FLOPS)
set out $::env(ECO_TRIAL_OUT)

# find the islands whose two inverters are listed and still unused
set islands {}
set file [open $::env(ECO_TRIAL_SPARES)]
set listed [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(spare_(\d+)_inv_[01])\s} $line -> name number]} {
    dict lappend listed $number $name
  }
}
close $file
dict for {number names} $listed {
  set free 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
      incr free
    }
  }
  if {$free == 2} {
    set inverter [$block findInst spare_${number}_inv_0]
    lappend islands [list $number {*}[$inverter getLocation]]
  }
}
if {[llength $islands] == 0} {
  error "trial edits: no island with two unused inverters in $::env(ECO_TRIAL_SPARES)"
}
puts "trial edits: [llength $islands] islands with two unused inverters"

# A flop qualifies when its D net is a signal net with one driver, the
# output of a design cell.
proc data_net {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set drivers [lmap pin [$net getITerms] {
    if {[$pin getIoType] ne "OUTPUT"} continue
    set pin
  }]
  if {[llength $drivers] != 1 || [string match spare_* [[[lindex $drivers 0] getInst] getName]]} {
    return NULL
  }
  return $net
}

# pick the flop nearest to an island, the first name on a tie
set best {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [string match spare_* $name] || ![string match $pattern $name]} {
    continue
  }
  set net [data_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach island $islands {
    lassign $island number island_x island_y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if {$best eq "" || $distance < [lindex $best 0] ||
        ($distance == [lindex $best 0] && [string compare $name [lindex $best 2]] < 0)} {
      set best [list $distance $number $name [$net getName]]
    }
  }
}
if {$best eq ""} {
  error "trial edits: no flop matches $pattern with a data net from a design cell"
}
lassign $best distance number flop net
set flop_label [string map {\\ ""} $flop]
puts "trial edits: $flop_label, [format %.2f [dbu_to_um $distance]] um from island $number"

# write the pair, which keeps the function, and the single inverter, which changes it
set file [open $out/spare_inverter_pair.edit w]
puts $file "# Two spare inverters of island $number in series before the D pin of"
puts $file "# $flop_label,"
puts $file "# which keeps the function"
puts $file "net eco_trial_mid"
puts $file "net eco_trial_out"
puts $file "connect spare_${number}_inv_0 A $net"
puts $file "connect spare_${number}_inv_0 Y eco_trial_mid"
puts $file "connect spare_${number}_inv_1 A eco_trial_mid"
puts $file "connect spare_${number}_inv_1 Y eco_trial_out"
puts $file "connect $flop D eco_trial_out"
close $file

set file [open $out/spare_inverter_single.edit w]
puts $file "# One spare inverter of island $number before the D pin of"
puts $file "# $flop_label,"
puts $file "# which changes the function"
puts $file "net eco_trial_out"
puts $file "connect spare_${number}_inv_0 A $net"
puts $file "connect spare_${number}_inv_0 Y eco_trial_out"
puts $file "connect $flop D eco_trial_out"
close $file
puts "trial edits: spare_inverter_pair.edit and spare_inverter_single.edit in $out"
