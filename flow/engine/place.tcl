source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$block/setup.tcl
open_stage 2_grid
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# SCAN CHAINS
stitch_scan_chains $core_chains $ring_chain BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R

# SPARE ISLANDS
# One island on the inner side of each node column where two levels meet, and two beside the flop levels.
set spares 0
foreach side {bid ask} {
  set macros [find_side_macros $side]
  foreach {level role} {3 level3_right 4 level4 5 level5} {
    set box [[dict get $macros $role] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set y [expr {double([$box yMax]) / $dbu}]
    if {$side eq "bid"} {
      set x [expr {double([$box xMax]) / $dbu + $macro_halo + 6.0}]
    } else {
      set x [expr {double([$box xMin]) / $dbu - $macro_halo - 8.4}]
    }
    if {$level == 5} {
      set y [expr {$y - 21.0}]
    }
    incr spares [place_spare_island ${side}_level$level $x $y $spare_cells $spare_tie]
  }
}
foreach {name share} {west 0.38 east 0.58} {
  incr spares [place_spare_island flops_$name [expr {$share * $die_width}] [expr {0.35 * $die_height}] $spare_cells $spare_tie]
}
puts "spares: $spares cells in 8 islands"

# The scan gates and spares join the supplies.
global_connect

# REPAIR AND LEGALIZATION
# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs
buffer_bare_inputs $port_buffer {clk ring_clk}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_macro_paths 3_place
save_stage 3_place
