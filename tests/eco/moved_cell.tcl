# Fault: a spare that the edit list uses moves one site to the right
set moved ""
foreach name [lsort [dict keys $touched_cells]] {
  if {[string match spare_* $name]} {
    set moved [dict get $touched_cells $name]
    break
  }
}
if {$moved eq ""} {
  error "fault hook: the edit list touches no spare"
}
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site_width}] $y
$moved setPlacementStatus $status
puts "spare eco: fault hook moved [$moved getName] by $site_width units"
