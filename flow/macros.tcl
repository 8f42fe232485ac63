# Macro and grid helpers

proc macro_role {name} {
  set numbers [regexp -all -inline {\d+} [regsub {fakeregfile_\d+x\d+} $name ""]]
  if {[string match -nocase *payload* $name]} {
    return "payload[lindex $numbers 0]"
  }
  if {[regexp -nocase {rf|bank|copy} $name] && [llength $numbers] >= 2} {
    return "rf[lindex $numbers 0]_[lindex $numbers 1]"
  }
  return ""
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc gcd {a b} {
  while {$b != 0} {
    set t [expr {$a % $b}]
    set a $b
    set b $t
  }
  return $a
}

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Find the row boundary nearest to value that also lies on the track grid.
proc snap_row_track {value origin row_h track} {
  set row [expr {round(double($value - $origin) / $row_h)}]
  for {set delta 0} {$delta < 64} {incr delta} {
    foreach candidate [list [expr {$row + $delta}] [expr {$row - $delta}]] {
      set y [expr {$origin + $candidate * $row_h}]
      if {$y % $track == 0} {
        return $y
      }
    }
  }
  error "no row within 64 of $value lies on the $track grid"
}

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}
