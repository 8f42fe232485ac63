# Fault: a touched net of two pins or more loses its wires after routing
set broken ""
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] ne "NULL"} {
    set broken $net
    break
  }
}
if {$broken eq ""} {
  error "fault hook: no touched net with a wire to break"
}
odb::dbWire_destroy [$broken getWire]
puts "spare eco: fault hook removed the wires of [$broken getName]"
