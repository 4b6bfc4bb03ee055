# CHECK_BLOCK names the level; CHECK_EDIT names a script of edits that makes a bad input of it.
set block $::env(CHECK_BLOCK)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/$block/3_place.def"}]
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$block eq "sorter"} {
  read_lef build/engine/abstract/engine.lef
}
read_def $def
source flow/$block/setup.tcl
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# OUTLINE
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [dict get {engine 1.5 sorter 2.4} $block]
result outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
  [format "%.3f x %.3f um, setting %.3f x %.3f" $width $height $die_width $die_height]
result aspect_ratio [expr {abs($width / $height - $aspect) < 0.01}] [format "%.3f, target %.1f" [expr {$width / $height}] $aspect]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
set macros {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^spare_.+_\d+$} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$block eq "engine"} {
  # Starting utilization is the synthesized netlist's; placement adds scan, taps, spares and repair.
  set synthesized [expr {[info exists ::env(CHECK_SYNTH_AREA)] ? $::env(CHECK_SYNTH_AREA) : 0}]
  if {$synthesized > 0} {
    set start [expr {100.0 * $synthesized / $core_area}]
    result starting_utilization [expr {abs($start - 62.0) <= 2.0}] [format "%.1f%% of the core, target 62%% within 2" $start]
    # The spare plan's cells count as part of the start, since they are planned with the floorplan.
    set with_spares [expr {100.0 * ($synthesized + $spare_area) / $core_area}]
    result starting_utilization_with_spares [expr {abs($with_spares - 62.0) <= 2.0}] \
      [format "%.1f%% of the core with %d spare cells of %.1f um2, target 62%% within 2" $with_spares $spare_count $spare_area]
  }
  result placed_utilization [expr {$utilization <= 75.0}] [format "%.1f%% placed, at most 75%%" $utilization]
} else {
  # The top's own cells against the core left beside the engines
  set free [expr {$core_area - $macro_area}]
  set top_utilization [expr {100.0 * $cell_area / $free}]
  result placed_utilization [expr {$top_utilization <= 70.0}] \
    [format "%.1f%% of the %.0f um2 beside the engines, at most 70%% (%.1f%% with them)" $top_utilization $free $utilization]
}

# KEEP-OUTS
# No standard cell within the halo of a macro or block.
set halo [expr {$block eq "engine" ? $macro_halo : $block_halo}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round(($halo - 0.01) * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# PINS
proc pin_edge {bpin} {
  set box [$bpin getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
set wrong {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set edge [pin_edge $bpin]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$block eq "engine"} {
      set expected [list bottom $pin_layer]
    } else {
      set expected ""
      foreach {side span patterns} $pin_groups {
        foreach pattern $patterns {
          if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            set expected [list $side [expr {$side eq "bottom" ? $pin_layers_vertical : $pin_layers_horizontal}]]
          }
        }
      }
    }
    if {$edge ne [lindex $expected 0] || $layer ni [lindex $expected 1]} {
      lappend wrong "$name ($edge $layer)"
    }
  }
}
result pin_sides_layers [expr {![llength $wrong]}] "[llength $wrong] pins off their side or layer [lrange $wrong 0 4]"

# MACROS
if {$block eq "engine"} {
  set bad {}
  set core_left [$core xMin]
  set core_right [$core xMax]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    set side [expr {[regexp -nocase bid $name] ? "bid" : "ask"}]
    set table [string match fakeregfile* [[$macro getMaster] getName]]
    if {$table} {
      set expected [expr {$side eq "bid" ? "R0" : "MY"}]
      set edge_ok [expr {[$box yMax] >= [$core yMax] - round(0.27 * $dbu)}]
    } else {
      set expected [expr {$side eq "bid" ? "MY" : "R0"}]
      set edge_ok [expr {$side eq "bid" ? [$box xMin] == $core_left : [$box xMax] >= $core_right - round(0.054 * $dbu)}]
    }
    if {$orient ne $expected || !$edge_ok} {
      lappend bad "$name ($orient, on its edge $edge_ok)"
    }
  }
  result macro_orientation [expr {![llength $bad] && [llength $macros] == 14}] "[llength $macros] macros, [llength $bad] off their orientation or edge [lrange $bad 0 2]"

  # Column order from north to south: level 5, level 4, level 3.
  set order_ok 1
  foreach side {bid ask} {
    set tops {}
    foreach level {5 4 3} {
      set top 0
      foreach macro $macros {
        if {[regexp -nocase $side [$macro getName]] && [regexp "level$level" [$macro getName]] && [string match fakeram* [[$macro getMaster] getName]]} {
          set top [expr {max($top, [[$macro getBBox] yMax])}]
        }
      }
      lappend tops $top
    }
    if {$tops ne [lsort -integer -decreasing $tops]} {
      set order_ok 0
    }
  }
  result column_order $order_ok "node macros from north to south by level"
} else {
  set bad {}
  set boxes {}
  foreach macro $macros {
    regexp $engine_pattern [$macro getName] -> index
    set expected [expr {$index / $engine_columns == 0 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $expected} {
      lappend bad "[$macro getName] [$macro getOrient]"
    }
    lappend boxes [$macro getBBox]
  }
  result engine_orientation [expr {![llength $bad] && [llength $macros] == 6}] "[llength $macros] engines, [llength $bad] off their orientation $bad"

  # Channels: the gap between neighbouring engines, in x within a row and in y between the rows
  set widest 0.0
  foreach a $boxes {
    foreach b $boxes {
      if {$a eq $b} continue
      if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
        if {$gap < 100} { set widest [expr {max($widest, $gap)}] }
      }
      if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
        set widest [expr {max($widest, [um [expr {[$b yMin] - [$a yMax]}]])}]
      }
    }
  }
  result channels [expr {$widest > 0 && $widest <= 12.0}] [format "widest %.2f um, at most 12" $widest]
}

# ROUTING LAYERS
set limits [dict get {engine M6 sorter M7} $block]
result routing_layers [expr {[lindex [split $signal_layers -] 1] eq $limits}] "signal layers $signal_layers, top $limits"

# SCAN
# Each chain from its scan_in port through SI and QN to its scan_out port, in one clock domain.
# The next link of a chain from a net: an SI pin, a scan gate, or the scan_out port, also behind
# buffers and inverters that repair put in. Where a flop's QN also drives logic, the next SI can sit
# five of them deep (u_ask.u_level1.g_parent.parent_q in the 800 ps engine).
proc next_link {net port depth} {
  if {[lsearch -exact [lmap b [$net getBTerms] { $b getName }] $port] >= 0} {
    return [list port $net]
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
    if {$pin eq "A" && [string match scan_* [$inst getName]]} {
      return [list gate [[$inst findITerm Y] getNet]]
    }
    if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend buffers [[$inst findITerm Y] getNet]
    }
  }
  if {$depth < 6} {
    foreach buffered $buffers {
      set link [next_link $buffered $port [expr {$depth + 1}]]
      if {[lindex $link 0] ne "none"} {
        return $link
      }
    }
  }
  return [list none NULL]
}

proc follow_chain {index} {
  set block [ord::get_db_block]
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  while {$count < 5000} {
    lassign [next_link $net $port 0] kind net
    switch $kind {
      flop { incr count }
      gate {}
      port { return $count }
      none { return -1 }
    }
  }
  return -1
}
if {$block eq "engine"} {
  set lengths {}
  foreach chain [concat $core_chains $ring_chain] {
    lappend lengths [follow_chain $chain]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set broken [llength [lsearch -all $lengths -1]]
  result scan_chains [expr {[llength $lengths] == 11 && !$broken && $longest <= 1300}] \
    "[llength $lengths] chains, $broken not traced, longest $longest flops (at most 1300): $lengths"
}

puts "check_floorplan $block: $failures failed"
if {$failures} {
  exit 1
}
