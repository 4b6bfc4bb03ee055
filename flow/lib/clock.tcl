# Clock pins of the memories, which leave their net while the tree is built: a list of {iterm net}
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] memory clock pins taken off the tree"
  return $detached
}

# Nets of the register tree below a clock port that drive register clock pins through buffers
# and inverters alone, with the place of their driver.
proc ungated_leaf_nets {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [$iterm getInst]
      set master [[$master getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own on the net that feeds the leaf driver nearest to its clock
# pins, so that it is clocked with the registers around it without loading their leaf.
proc attach_macro_clocks {detached port buffer_master} {
  set leaves [ungated_leaf_nets $port]
  if {![llength $leaves]} {
    error "clock: no leaf of the $port tree drives registers"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_macro {}
  foreach entry $detached {
    dict lappend by_macro [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
  }
  set index 0
  dict for {name iterms} $by_macro {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        lassign $leaf best best_x best_y
        set best_distance $distance
      }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent ""
    foreach iterm [$leaf_driver getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    # Halfway between the leaf driver and the pins; detailed placement makes it legal.
    $buffer setLocation [expr {($best_x + $x) / 2}] [expr {($best_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s beside %s, %.1f um from the pins" $name [$net getName] \
      [$leaf_driver getName] [expr {double($best_distance) / $dbu}]]
    incr index
  }
}
