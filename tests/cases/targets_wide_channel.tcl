# Moves engine 1 of the top row 5 um east, which widens its west channel to about 17 um.
set engine [[ord::get_db_block] findInst u_engine1]
lassign [$engine getLocation] x y
$engine setPlacementStatus PLACED
$engine setLocation [expr {$x + 5 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
