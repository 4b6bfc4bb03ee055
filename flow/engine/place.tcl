source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/eco_netlist.tcl
source flow/lib/eco_layout.tcl
source flow/lib/compares.tcl
source flow/engine/spare_plan.tcl
source flow/$block/setup.tcl
open_stage 2_grid
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# MEMORY CLOCK GATES
place_memory_clock_gates [memory_clock_gates $macro_clock_pins] $macro_halo $memory_gate_masters

# SCAN CHAINS
stitch_scan_chains $core_chains $ring_chain BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R

# The scan gates join the supplies.
global_connect

# REPAIR
# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs
buffer_bare_inputs $port_buffer {clk ring_clk}
estimate_parasitics -placement
repair_design
eco::set_width 64
expr {srand(20260101)}
set netlist [eco::netlist_from_block]
set margin_pins [compare_pins $netlist [compare_operands $netlist] $compare_margin_levels]
set_compare_margin $margin_pins $compare_margin
repair_timing -setup {*}$repair_options
clear_compare_margin $margin_pins

# SPARE ISLANDS
# Placed in the repaired netlist, whose logic the later stages keep (they size and buffer only), and
# legalized with it; inputs tied low, no flops. One island at the centre of each level stage's compare
# gates, in both pipelines, with flow/engine/spare_plan.tcl's kinds and numbers. At the flop levels a
# second island stands at the centre of the price-bit selections that a change of the rule copies for
# the flags (its selection_plan). Each island that serves a level's copies also holds a spare of each
# kind of that selection's gates, one for each gate, so that every copy finds its kind.
set netlist [eco::netlist_from_block]
set operands [compare_operands $netlist]
set centres [compare_centres $netlist $operands]
set selections [selection_centres $netlist $operands {0 1 2 3 4 5}]
set spares 0
set island_count 0
dict for {stage centre} $centres {
  lassign [split $stage .] side level
  lassign $centre x y gates
  set cells [dict get $spare_plan $level]
  if {![dict exists $selection_plan $level] && [dict exists $selections $stage]} {
    set cells [island_cells $cells [lindex [dict get $selections $stage] 3] SL]
  }
  set placed [place_spare_island ${side}_level$level $x $y $cells $spare_tie]
  puts [format "spare island %s_level%d: %d cells at (%.1f, %.1f), the centre of %d compare gates" $side $level $placed $x $y $gates]
  incr spares $placed
  incr island_count
}
dict for {stage centre} $selections {
  lassign [split $stage .] side level
  if {![dict exists $selection_plan $level]} continue
  lassign $centre x y gates masters
  set cells [island_cells [dict get $selection_plan $level] $masters SL]
  set placed [place_spare_island ${side}_select$level $x $y $cells $spare_tie]
  puts [format "spare island %s_select%d: %d cells at (%.1f, %.1f), the centre of %d selection gates" $side $level $placed $x $y $gates]
  incr spares $placed
  incr island_count
}
foreach level [dict keys $selection_plan] {
  foreach side {bid ask} {
    if {![dict exists $selections $side.$level]} {
      error "place: no price-bit selection found in $side level $level"
    }
  }
}
puts "spares: $spares cells in $island_count islands"
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_macro_paths 3_place
save_stage 3_place
