# An island of small gates for the functional ECO, inputs tied low and kept from repair
proc place_spare_island {name x y cells tie_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbNet_create $block "spare_${name}_low"]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${name}_tie"]
  [$tie findITerm L] connect $low
  $tie setLocation [um $x] [um $y]
  $tie setPlacementStatus PLACED
  set index 0
  # The list may name a master twice, so it is summed as pairs, not as a dictionary.
  set total 0
  foreach {master count} $cells {
    incr total $count
  }
  set rows [expr {($total + 7) / 8}]
  foreach {master count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      # Rows of eight about the centre, so that an island stays near square; the legalizer spreads it
      set row [expr {$index / 8}]
      $inst setLocation [um [expr {$x + ($index % 8 - 4) * 0.6}]] [um [expr {$y + ($row - $rows / 2) * 0.27}]]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  set_dont_touch [get_cells "spare_${name}_*"]
  set_dont_touch [get_nets "spare_${name}_low"]
  return $index
}
