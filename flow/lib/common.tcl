# SESSION
set block $::env(FLOW_BLOCK)
set build build/$block
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports $build/logs

# KIT
proc read_kit {{corner slow}} {
  foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lef [extra_lefs] {
    read_lef $lef
  }
  read_kit_liberty $corner
}

# Liberty of one corner: the kit's cells, the memories' typical view, and the views of hardened blocks.
proc read_kit_liberty {corner} {
  set key [dict get {slow KIT_LIBS_SLOW fast KIT_LIBS_FAST typical KIT_LIBS_TYPICAL} $corner]
  foreach lib [concat $::env($key) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach lib [extra_libs $corner] {
    read_liberty $lib
  }
}

# Hardened blocks that a level instantiates; set in the level's setup.
proc extra_lefs {} {
  if {[info exists ::hard_blocks]} {
    return [lmap name $::hard_blocks { string cat build/$name/abstract/$name.lef }]
  }
  return {}
}

proc extra_libs {corner} {
  if {[info exists ::hard_blocks]} {
    return [lmap name $::hard_blocks { string cat build/$name/abstract/${name}_$corner.lib }]
  }
  return {}
}

# Wire values and routing layers of the level
proc set_layers_and_rc {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc read_constraints {{mode func}} {
  set ::sdc_mode $mode
  read_sdc constraints/$::block.sdc
  if {$mode eq "func" && [info exists ::flow_output_budgets]} {
    foreach {patterns budget} $::flow_output_budgets {
      set_output_delay {*}[at_mean_arrival clk] -max $budget -add_delay [get_ports $patterns]
    }
  }
  if {$mode eq "func" && [info exists ::flow_input_hold]} {
    foreach {patterns delay} $::flow_input_hold {
      set_input_delay {*}[at_mean_arrival clk] -min $delay -add_delay [get_ports $patterns]
    }
  }
  if {[info exists ::flow_scan_input_hold]} {
    foreach {patterns delay} $::flow_scan_input_hold {
      set_input_delay {*}[at_mean_arrival clk] -min $delay -add_delay [get_ports $patterns]
    }
  }
}

# Opens the database of an earlier stage with the slow corner's views.
proc open_stage {name} {
  read_kit slow
  read_db $::build/$name.odb
  read_constraints func
  set_layers_and_rc
}

# The database for the next stage, and a DEF for the open tools and sign-off.
proc save_stage {name} {
  write_db $::build/$name.odb.tmp
  write_def $::build/$name.def
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc report_stage {name} {
  set file $::build/reports/$name.txt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set area [rsz::design_area]
  set utilization [expr {100.0 * [rsz::utilization]}]
  set cells 0
  set slvt 0
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      incr cells
    }
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
      incr logic
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  set summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f area_um2 %.1f utilization_pct %.1f instances %d slvt_pct %.1f" \
    $name $wns $tns $hold [expr {$area * 1e12}] $utilization $cells [expr {100.0 * $slvt / $logic}]]
  puts $summary
  set channel [open $::build/reports/$name.summary w]
  puts $channel $summary
  close $channel
}

# Micrometres to database units, and down to the grid of sites or rows of the core
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# A strap setting {width w pitch p ..} as options of add_pdn_stripe
proc strap_options {setting} {
  set options {}
  dict for {key value} $setting {
    lappend options -$key $value
  }
  return $options
}

# Worst setup slack from and into each memory, the ends of the one-cycle loop
proc report_macro_paths {name} {
  set file $::build/reports/$name.macros.txt
  set channel [open $file w]
  puts $channel [format "%-48s %-20s %10s %10s" macro master from_ps into_ps]
  set macros [get_cells -hierarchical -filter "is_memory || is_macro"]
  foreach cell [lsort -command compare_cell_names $macros] {
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    set from [find_timing_paths -from $cell -path_delay max -group_path_count 1 -sort_by_slack]
    set into [find_timing_paths -to $cell -path_delay max -group_path_count 1 -sort_by_slack]
    set from_slack [expr {[llength $from] ? [format %.1f [get_property [lindex $from 0] slack]] : "-"}]
    set into_slack [expr {[llength $into] ? [format %.1f [get_property [lindex $into 0] slack]] : "-"}]
    puts $channel [format "%-48s %-20s %10s %10s" $inst $master $from_slack $into_slack]
  }
  close $channel
  report_checks -path_delay max -from $macros \
    -group_path_count 4 -sort_by_slack -format full_clock_expanded -digits 1 > $::build/reports/$name.loop.txt
}

proc compare_cell_names {a b} {
  string compare [get_full_name $a] [get_full_name $b]
}

# Slow and fast corners in one session, for hold at both after the clock tree
proc read_kit_corners {} {
  foreach lef [concat $::env(KIT_LEFS) $::env(MACRO_LEFS) [extra_lefs]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    set key [dict get {slow KIT_LIBS_SLOW fast KIT_LIBS_FAST} $corner]
    foreach lib [concat $::env($key) $::env(MACRO_LIBS) [extra_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Extra late derate on the node memories while setup is repaired (setup.tcl: loop_derate)
proc set_loop_margin {on} {
  set memories [get_cells -hierarchical -filter "ref_name =~ $::loop_memories"]
  set factor [expr {$on ? $::loop_derate : $::memory_derate}]
  set_timing_derate -late -cell_delay $factor $memories
}

# Markers in a report of the router's checker
proc count_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Functional mode's case analysis cuts the scan paths, so hold is repaired once more in shift mode.
# Only ends that miss are mended there, since shift mode's long period hides functional setup.
proc repair_shift_hold {margin} {
  read_constraints shift
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  read_constraints func
  set_propagated_clock [all_clocks]
}

# Every input port that switches keeps a buffer of its own beside its pin. Port buffering leaves
# some ports out, and repair can take a port buffer away again.
proc buffer_bare_inputs {buffer_master clock_ports} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $masters] == 0 || [llength [lsearch -all -not $masters BUF*]] == 0} continue
    lassign [$bterm getFirstPinLocation] found x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_master -net [$net getName] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name port_buffer -net_name port_buffered
    lappend added [$bterm getName]
  }
  puts "ports: [llength $added] input buffers added: $added"
}

# Case analysis holds the test enables in both modes, so repair leaves the nets behind them as they
# are, while sign-off still limits their slew. They are repaired once more with the enables free.
proc repair_test_nets {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design
  read_constraints func
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
