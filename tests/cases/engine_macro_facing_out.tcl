# The bid column's level 4 memory turned to face the west edge
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_bid.*level4.*u_nodes} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
