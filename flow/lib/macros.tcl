# A dict role -> instance for one side, from the setup's masters and name patterns.
proc find_side_macros {side} {
  set side_pattern [dict get $::side_patterns $side]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp -nocase $side_pattern $name]} continue
    set master [[$inst getMaster] getName]
    set roles [dict keys [dict filter $::role_masters value $master]]
    if {[llength $roles] > 1} {
      set matched {}
      foreach role $roles {
        if {[regexp -nocase [dict get $::role_patterns $role] $name]} {
          lappend matched $role
        }
      }
      set roles $matched
    }
    if {[llength $roles] != 1} {
      error "macros: $name ($master) matches roles {$roles}"
    }
    dict lappend found [lindex $roles 0] $inst
  }
  # Level 3 has a left and a right child macro.
  set pair [lsort -command compare_names [dict get $found level3]]
  foreach inst $pair {
    foreach half {level3_left level3_right} {
      if {[regexp -nocase [dict get $::role_patterns $half] [$inst getName]]} {
        dict set found $half $inst
      }
    }
  }
  dict unset found level3
  foreach role [concat $::column_order $::table_order] {
    if {![dict exists $found $role] || [llength [dict get $found $role]] != 1} {
      error "macros: side $side has no single $role"
    }
  }
  return $found
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Width and height in um of an instance's master
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# A routing obstruction over the strip of a macro behind its signal pins, so that the router reaches
# each pin along its own layer from outside instead of by a via dropped just inside the macro's edge.
proc block_pin_strip {inst layer_name depth} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
  if {![llength $pins]} return
  set x_min [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
  set y_min [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
  set x_max [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
  set y_max [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
  set reach [um $depth]
  set x_min [expr {max([$box xMin], $x_min - $reach)}]
  set x_max [expr {min([$box xMax], $x_max + $reach)}]
  odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
}

# Each memory clock gate stands beside its memory's clock pin, just outside the halo on the pins' side,
# as the master given for that pin; the legalizer then takes it to the nearest free site.
proc place_memory_clock_gates {gates halo masters} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $gates {
    lassign $entry gate iterm
    $gate swapMaster [[ord::get_db] findMaster [dict get $masters [[$iterm getMTerm] getName]]]
    $gate setDoNotTouch 1
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set gate_width [[$gate getMaster] getWidth]
    set gate_height [[$gate getMaster] getHeight]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
      set x [expr {[$macro xMin] - [um $halo] - $gate_width}]
    } else {
      set x [expr {[$macro xMax] + [um $halo]}]
    }
    set y [expr {$pin_y - $gate_height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "clock gate %s beside %s/%s at (%.2f, %.2f)" [$gate getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
