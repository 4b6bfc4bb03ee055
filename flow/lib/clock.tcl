# Each memory clock pin's clock gate, which drives that pin alone: a list of {gate macro_iterm}
proc memory_clock_gates {pin_names} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pin_names} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      if {[llength [$net getITerms]] != 2} {
        error "clock: the gate of [$inst getName]/[[$iterm getMTerm] getName] drives more than its pin"
      }
      lappend gates [list [$driver getInst] $iterm]
    }
  }
  return $gates
}

# Clock pins of the memories' gates, which leave their net while the tree is built: a list of {iterm net}
proc detach_gate_clocks {gates} {
  set detached {}
  foreach entry $gates {
    set iterm [[lindex $entry 0] findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: [[lindex $entry 0] getName] has no clock"
    }
    lappend detached [list $iterm $net]
    [lindex $entry 0] setDoNotTouch 0
    $iterm disconnect
  }
  puts "clock: [llength $detached] memory clock gates taken off the tree"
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

# Each memory's clock gate joins the net that feeds the leaf driver nearest to it, so that its
# memory is clocked with the registers around it without loading their leaf. The gate takes the place
# of the buffer that fed the memory before the memories were gated.
proc attach_gate_clocks {detached port} {
  set leaves [ungated_leaf_nets $port]
  if {![llength $leaves]} {
    error "clock: no leaf of the $port tree drives registers"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $detached {
    set iterm [lindex $entry 0]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent ""
    foreach driver_iterm [$leaf_driver getITerms] {
      if {[$driver_iterm isInputSignal]} {
        set parent [$driver_iterm getNet]
      }
    }
    $iterm connect $parent
    [$iterm getInst] setDoNotTouch 1
    puts [format "clock: %s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [$parent getName] \
      [$leaf_driver getName] [expr {double($best_distance) / $dbu}]]
  }
}

# Registers whose names match take their clock through a chain of buffers of their own on each leaf
# net, which starts their capture that many buffers later.
proc delay_register_clocks {pattern buffer_master stages} {
  set by_net {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock: [$inst getName] has no clock pin on a net"
    }
    dict lappend by_net [[$iterm getNet] getName] "[$inst getName]/CLK"
  }
  if {![dict size $by_net]} {
    error "clock: no register matches $pattern"
  }
  set count 0
  dict for {net pins} $by_net {
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pins] -buffer_name skew -net_name skew_net]
    }
    incr count [llength $pins]
    puts "clock: [llength $pins] clock pins on $net delayed by $stages buffers"

  }
  return $count
}
