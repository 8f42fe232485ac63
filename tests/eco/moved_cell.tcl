# Fault: a spare that the edit list uses moves one site to the right
set moved [[ord::get_db_block] findInst spare_59_nand2_0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 54}] $y
