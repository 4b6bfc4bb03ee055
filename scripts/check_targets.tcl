# LAYOUT
set block $::env(CHECK_BLOCK)
set out $::env(CHECK_OUT)                         ;# the table
file mkdir $out
foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(KIT_LIBS_SLOW) $::env(MACRO_LIBS)]
if {$block eq "sorter"} {
  set engine_views [expr {[info exists ::env(CHECK_ENGINE_BUILD)] ? $::env(CHECK_ENGINE_BUILD) : "build/engine"}]/abstract
  read_lef $engine_views/engine.lef
  lappend libs $engine_views/engine_slow.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# A script of edits that makes a bad input
if {[info exists ::env(CHECK_EDIT)]} {
  apply {{} { source $::env(CHECK_EDIT) }}
}
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

set rows {}
set failures 0
proc row {name limit measured ok} {
  set verdict [expr {$ok eq "" ? "REPORT" : ($ok ? "PASS" : "FAIL")}]
  lappend ::rows [format "%-6s  %-34s  %-22s  %s" $verdict $name $limit $measured]
  if {$ok ne "" && !$ok} {
    incr ::failures
  }
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# ASPECT RATIO
# Width over height of the die, within 1% of the specification's ratio
set die [$db_block getDieArea]
set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
set target [dict get {engine 1.5 sorter 2.4} $block]
row aspect_ratio [format "%.1f:1 within 1%%" $target] [format "%.3f:1 (%.2f x %.2f um)" $ratio [um [$die dx]] [um [$die dy]]] \
  [expr {abs($ratio / $target - 1.0) <= 0.01}]

# SLVT SHARE
# Standard cells with a function: taps, fillers and decaps don't count.
set cells 0
set slvt 0
set spare_cells 0
set spare_area 0.0
set cell_area 0.0
set blocks {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {^spare_.+_\d+$} [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {!$cells} {
  puts "check_targets $block: no standard cells in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
row slvt_share_level "at most 32%" [format "%.1f%% (%d of %d)" $share $slvt $cells] [expr {$share <= 32.0}]
if {$block eq "sorter"} {
  # The engine's own table gives its cells, for the share over the whole sorter.
  set table [open $::env(CHECK_ENGINE_TABLE)]
  set text [read $table]
  close $table
  if {![regexp {slvt_share_level +\S+ \S+ \S+ +[\d.]+% \((\d+) of (\d+)\)} $text -> engine_slvt engine_cells]} {
    puts "check_targets sorter: no SLVT row in $::env(CHECK_ENGINE_TABLE)"
    exit 1
  }
  set engines [llength [lsearch -all -inline [lmap inst $blocks { [$inst getMaster] getName }] engine]]
  set all_slvt [expr {$slvt + $engines * $engine_slvt}]
  set all_cells [expr {$cells + $engines * $engine_cells}]
  row slvt_share_sorter "at most 32%" [format "%.1f%% (%d of %d, with %d engines)" \
    [expr {100.0 * $all_slvt / $all_cells}] $all_slvt $all_cells $engines] [expr {100.0 * $all_slvt <= 32.0 * $all_cells}]
}

# UTILIZATION
set core [$db_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set block_area 0.0
foreach inst $blocks {
  set box [$inst getBBox]
  set block_area [expr {$block_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {$block eq "engine"} {
  # Starting utilization is the synthesized netlist's (area with the memories, in um2), within 2
  # points of the specification's 62%.
  set start [expr {100.0 * $::env(CHECK_SYNTH_AREA) / $core_area}]
  row starting_utilization "62% within 2 points" [format "%.1f%% (%.0f of %.0f um2)" $start $::env(CHECK_SYNTH_AREA) $core_area] \
    [expr {abs($start - 62.0) <= 2.0}]
  # The spare plan's cells are planned with the floorplan, so they count into the start too.
  set with_spares [expr {100.0 * ($::env(CHECK_SYNTH_AREA) + $spare_area) / $core_area}]
  row starting_utilization_spares "62% within 2 points" [format "%.1f%% (%d spares, %.1f um2)" $with_spares $spare_cells $spare_area] \
    [expr {abs($with_spares - 62.0) <= 2.0}]
  row placed_utilization "" [format "%.1f%% with the memories" [expr {100.0 * ($cell_area + $block_area) / $core_area}]] ""
} else {
  row placed_utilization "" [format "%.1f%% of the core beside the engines" [expr {100.0 * $cell_area / ($core_area - $block_area)}]] ""
}

# CHANNELS
# The gap between neighbouring engines: side by side within a row, and between the rows where they
# face each other.
if {$block eq "sorter"} {
  set gaps {}
  foreach a $blocks {
    set box_a [$a getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach b $blocks {
      if {$a eq $b} continue
      set box_b [$b getBBox]
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
        set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
        if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
      }
      if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
        set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
        if {$nearest_y eq "" || $gap < $nearest_y} { set nearest_y $gap }
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne ""} {
        lappend gaps $gap
      }
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  row channel_width "at most 12 um" [format "widest %.2f um of %d channels" $widest [llength $gaps]] \
    [expr {[llength $gaps] == 7 && $widest <= 12.0}]
}

# CLOCKS
# Insertion delay and skew over every clock sink (flops, clock gates and memories) at the slow
# corner with clocks propagated, from CHECK_SPEF when it names extracted parasitics, else from an
# estimate after placement.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated after placement"
}
with_output_to_variable report { report_clock_latency }
set clock ""
set found 0
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge_seen 0
  } elseif {[regexp {^rise -> rise} $line]} {
    set edge_seen 1
  } elseif {$clock ne "" && $edge_seen && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
    row "insertion_delay_$clock" "" [format "%.1f to %.1f ps, %s" $early $late $parasitics] ""
  } elseif {$clock ne "" && $edge_seen && [regexp {^\s*([-\d.]+)\s+skew$} $line -> skew]} {
    row "skew_$clock" "" [format "%.1f ps" $skew] ""
    incr found
    set edge_seen 0
  }
}
set clocks [llength [all_clocks]]
if {$found != $clocks} {
  puts "check_targets $block: clock latency of $found clocks read, $clocks defined"
  incr failures
}

# TABLE
set channel [open $out/$block.txt w]
foreach line [concat [list [format "%-6s  %-34s  %-22s  %s" result target limit measured]] $rows] {
  puts $line
  puts $channel $line
}
close $channel
puts "check_targets $block: $failures failed"
if {$failures} {
  exit 1
}
