# Placement side of a functional ECO on a routed database: spares, new cells, legalization of the
# new cells alone, and the count of what changed.

proc eco::inst {name} {
  variable db_names
  set original [expr {[dict exists $db_names $name] ? [dict get $db_names $name] : $name}]
  return [[ord::get_db_block] findInst $original]
}

proc eco::net {name} {
  variable db_names
  set original [expr {[dict exists $db_names $name] ? [dict get $db_names $name] : $name}]
  return [[ord::get_db_block] findNet $original]
}

proc eco::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Centre of an instance in um
proc eco::inst_place {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Where a net's value comes from: its driving pin's instance, or its port
proc eco::driver_place {name} {
  set net [net $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list [microns $x] [microns $y]]
    }
  }
  error "eco: net $name has no driver"
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SPARES
# Islands of spare cells, by the name that the placement stage gave them: spare_ISLAND_INDEX
proc eco::spare_islands {} {
  set islands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(.+)_(\d+)$} [$inst getName] -> island index]} continue
    dict lappend cells $island $inst
  }
  foreach island [lsort [dict keys $cells]] {
    set x 0.0
    set y 0.0
    set masters {}
    set list [dict get $cells $island]
    foreach inst $list {
      lassign [inst_place $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
      dict incr masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    }
    set count [llength $list]
    dict set islands $island [dict create place [list [expr {$x / $count}] [expr {$y / $count}]] cells $list masters $masters]
  }
  return $islands
}

# A spare of this master within reach of a place, not yet taken, or ""
proc eco::take_spare {islands_name master near radius} {
  upvar $islands_name islands
  variable taken
  set best ""
  dict for {island data} $islands {
    foreach inst [dict get $data cells] {
      if {[[$inst getMaster] getName] ne $master || [info exists taken([$inst getName])]} continue
      set distance [distance [inst_place $inst] $near]
      if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    set taken([$best getName]) 1
  }
  return $best
}

# APPLYING A PATCH
# New cells are made where no spare of their master is within reach. A spare gives up its tied
# inputs and keeps its place. Returns the cells to legalize, the spares taken and the nets whose
# pins changed.
proc eco::apply_patch {patch islands radius} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set created {}
  set spares {}
  set nets {}
  foreach cell [dict get $patch cells] {
    lassign $cell name master pins near
    foreach net [dict values $pins] {
      if {[net $net] eq "NULL"} {
        odb::dbNet_create $block $net
      }
      dict set nets $net 1
    }
    set inst [take_spare islands $master $near $radius]
    if {$inst ne ""} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
          [$iterm getNet] setDoNotTouch 0
          $iterm disconnect
        }
      }
      lappend spares [$inst getName]
      puts [format "eco: %s is spare %s, %.1f um from its gates" $name [$inst getName] [distance [inst_place $inst] $near]]
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round([lindex $near 0] * $dbu)}] [expr {round([lindex $near 1] * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend created [$inst getName]
    }
    dict for {pin net} $pins {
      [$inst findITerm $pin] connect [net $net]
    }
  }
  foreach rewire [dict get $patch rewires] {
    lassign $rewire name pin net
    set iterm [[inst $name] findITerm $pin]
    dict set nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net $net]
    dict set nets $net 1
  }
  return [dict create created $created spares $spares nets [dict keys $nets]]
}

# METAL-ONLY PATCH
# Every cell of the patch is served by a spare of the same kind (the master without its drive
# strength and threshold flavour), the nearest one not yet taken in the islands that cell_islands
# gives it (cell name -> island names), else the nearest one anywhere; no cell is made, moved or
# removed. A spare gives up its tied inputs and keeps its place. Returns the spares taken (patch cell,
# spare, master, distance, 1 if outside its islands) and the nets whose pins changed; stops with the
# cells that found no spare.
proc eco::kind {master} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {}]
}

proc eco::connect_spares {patch islands cell_islands} {
  variable taken
  set nets {}
  set served {}
  set missing {}
  foreach cell [dict get $patch cells] {
    lassign $cell name master pins near
    set kind [kind $master]
    set own [expr {[dict exists $cell_islands $name] ? [dict get $cell_islands $name] : {}}]
    set best ""
    foreach pass {own any} {
      dict for {island data} $islands {
        if {$pass eq "own" && $island ni $own} continue
        foreach inst [dict get $data cells] {
          set spare_master [[$inst getMaster] getName]
          if {[kind $spare_master] ne $kind || [info exists taken([$inst getName])]} continue
          # The same master wins a tie of distance
          set distance [expr {[distance [inst_place $inst] $near] + ($spare_master eq $master ? 0.0 : 0.01)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} break
    }
    set outside [expr {$pass eq "any" && [llength $own]}]
    if {$best eq ""} {
      lappend missing "$name ($master near [format {(%.1f, %.1f)} {*}$near])"
      continue
    }
    set taken([$best getName]) 1
    foreach net [dict values $pins] {
      if {[net $net] eq "NULL"} {
        odb::dbNet_create [ord::get_db_block] $net
      }
      dict set nets $net 1
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    dict for {pin net} $pins {
      set iterm [$best findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: spare [$best getName] ([[$best getMaster] getName]) has no pin $pin of $master"
      }
      $iterm connect [net $net]
    }
    lappend served [list $name [$best getName] [[$best getMaster] getName] $best_distance $outside]
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] cells of the patch found no spare of their kind: [lrange $missing 0 9]"
  }
  foreach rewire [dict get $patch rewires] {
    lassign $rewire name pin net
    set iterm [[inst $name] findITerm $pin]
    dict set nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net $net]
    dict set nets $net 1
  }
  return [dict create spares $served nets [dict keys $nets]]
}

# Cells whose output drives nothing after the patch, and the cells before them that only they read
proc eco::sweep {nets} {
  set removed {}
  set queue $nets
  while {[llength $queue]} {
    set net [net [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [$net getBTermCount] || [$net isSpecial]} continue
    set readers [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {[llength $readers]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict get [cell_function [$master getName]] sequential]} continue
    if {[string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {![$net getITermCount]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Only the new cells move: every other placed cell is locked while the placer legalizes, and placed
# again after.
proc eco::legalize {names} {
  set movable {}
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# COUNTS
# Master and place of every cell but fill, before and after
proc eco::snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco::changes {before after} {
  set counts [dict create added {} removed {} resized {} moved {}]
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      dict lappend counts added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      dict lappend counts resized $name
    }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      dict lappend counts moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      dict lappend counts removed $name
    }
  }
  return $counts
}

# TARGETED SIZING
# Up to count cells on the worst paths take the next drive strength of their family, or a faster
# threshold flavour: on each worst path, the slowest stage that can still grow. A swap that does not
# help, or that no longer fits where the cell stands, is taken back, so no cell moves, and the next
# candidate is tried: a faster flavour keeps the cell's footprint, so it fits where a stronger drive
# does not. Sequential cells stay as they are.
proc eco::size_up {count margin} {
  set db [ord::get_db]
  set resized {}
  set tried {}
  for {set step 0} {$step < $count} {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $margin} break
    set best ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        set delay [expr {$arrival - $previous}]
        set bigger [faster_masters [[$inst getMaster] getName]]
        if {$bigger ne "" && ![dict exists $tried [$inst getName]]
            && ![dict get [cell_function [[$inst getMaster] getName]] sequential]
            && ($best eq "" || $delay > $best_delay)} {
          set best $inst
          set best_delay $delay
          set best_master $bigger
        }
      }
      set previous $arrival
    }
    if {$best eq ""} break
    set old [[$best getMaster] getName]
    set place [$best getLocation]
    dict set tried [$best getName] 1
    foreach candidate $best_master {
      $best swapMaster [$db findMaster $candidate]
      set after [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
      if {$after < $slack || [$best getLocation] ne $place || [catch {check_placement} message]} {
        $best swapMaster [$db findMaster $old]
        $best setLocation {*}$place
        continue
      }
      lappend resized [$best getName]
      incr step
      break
    }
  }
  return [lsort -unique $resized]
}

# The swaps to try for a cell, best first: the next drive strength of its family, then the same
# drive in each faster threshold flavour; an empty list if there is none
proc eco::faster_masters {master} {
  set candidates {}
  set next [bigger_master $master]
  if {$next ne "" && [regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $next -> family drive suffix flavour]
      && [regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> - - - own] && $flavour eq $own} {
    lappend candidates $next
    set next [bigger_master $master 0]
  }
  while {$next ne ""} {
    lappend candidates $next
    set next [bigger_master $next 0]
  }
  return $candidates
}

# The next drive strength of a cell's family (unless drives is 0), else the next faster threshold
# flavour, or ""
proc eco::bigger_master {master {drives 1}} {
  variable sizes
  if {![info exists sizes]} {
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$candidate getName] -> family drive suffix flavour]} {
          dict lappend sizes "$family$suffix $flavour" $drive
        }
      }
    }
  }
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive suffix flavour]} {
    return ""
  }
  foreach next [lsort -integer -unique [dict get $sizes "$family$suffix $flavour"]] {
    if {$drives && $next > $drive} {
      return "${family}x$next${suffix}_ASAP7_75t_$flavour"
    }
  }
  set faster [dict get {R L L SL SL ""} $flavour]
  if {$faster ne "" && [dict exists $sizes "$family$suffix $faster"] && $drive in [dict get $sizes "$family$suffix $faster"]} {
    return "${family}x$drive${suffix}_ASAP7_75t_$faster"
  }
  return ""
}
