source flow/lib/common.tcl
source flow/lib/macros.tcl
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

# SCAN CHAINS
stitch_scan_chains $core_chains $ring_chain BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R

# SPARE ISLANDS
# One island at the centre of each level stage's compare gates, in both pipelines, found in the
# placed netlist: the kinds and numbers of flow/engine/spare_plan.tcl, inputs tied low, no flops.
eco::set_width 64
expr {srand(20260101)}
set netlist [eco::netlist_from_block]
set centres [compare_centres $netlist [compare_operands $netlist]]
set spares 0
dict for {stage centre} $centres {
  lassign [split $stage .] side level
  lassign $centre x y gates
  set placed [place_spare_island ${side}_level$level $x $y [dict get $spare_plan $level] $spare_tie]
  puts [format "spare island %s_level%d: %d cells at (%.1f, %.1f), the centre of %d compare gates" $side $level $placed $x $y $gates]
  incr spares $placed
}
puts "spares: $spares cells in [dict size $centres] islands"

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
