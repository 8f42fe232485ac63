# Stage checks

# Read the SDC and stop on a name that matches nothing. The timer only warns
# about those, and the constraint would then be lost without a trace.
proc read_checked_sdc {path} {
  tee -variable sdc_log [list read_sdc $path]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "check: [llength $unmatched] names in [file tail $path] match nothing, such as [lindex $unmatched 0]"
  }
  puts "check: every name in [file tail $path] matches"
}

# Cells that the constraint check sets apart, each pattern with its reason.
# A pin is set apart only when its cell matches and has every output open,
# so a spare that an ECO puts to use is checked as any other cell.
set CHECK_SET_APART {
  spare_* "unused spare cells for metal-only ECOs, inputs tied, outputs open"
}

proc set_apart_reason {inst_name} {
  global CHECK_SET_APART
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach {pattern reason} $CHECK_SET_APART {
    if {![string match $pattern $inst_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        return ""
      }
    }
    return "$pattern: $reason"
  }
  return ""
}

# Stop on unclocked registers, unconstrained endpoints and stray generated
# clocks, but for the pins of cells set apart.
proc check_constrained {} {
  tee -variable setup_log {check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks}
  set findings 0
  set apart [dict create]
  set header ""
  set listed 0
  foreach line [concat [split $setup_log "\n"] [list "Warning: end"]] {
    if {[string match Warning* $line]} {
      if {$header ne "" && $listed == 0} {
        puts "check: $header"
        incr findings
      }
      set header $line
      set listed 0
      continue
    }
    set pin [string trim $line]
    if {$pin eq "" || $header eq ""} {
      continue
    }
    incr listed
    set reason [set_apart_reason [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$reason eq ""} {
      if {[incr findings] <= 10} {
        puts "check: $pin, from \"$header\""
      }
    } else {
      dict lappend apart $reason $pin
    }
  }
  dict for {reason pins} $apart {
    puts "check: [llength $pins] pins set apart ($reason), such as [lindex $pins 0]"
  }
  if {$findings > 0} {
    error "check: the constraints leave registers unclocked or endpoints untimed"
  }
  puts "check: every register clocked and every endpoint constrained"
}

# Stop on a macro off the grid, outside the core or on another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "check: macro $name is not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "check: macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro $name lies outside the core"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        error "check: macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "check: [expr {[llength $boxes] / 5}] macros legal"
}

# Stop on a supply pin off its net or a supply net in pieces.
proc check_supplies {} {
  global POWER_NET GROUND_NET
  set block [ord::get_db_block]
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr pins
    }
  }
  foreach net [list $POWER_NET $GROUND_NET] {
    if {![check_power_grid -net $net]} {
      error "check: supply net $net is not connected"
    }
  }
  puts "check: $pins supply pins on their nets, $POWER_NET and $GROUND_NET connected"
}
