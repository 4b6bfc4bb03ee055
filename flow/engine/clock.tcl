source flow/lib/common.tcl
source flow/$block/setup.tcl
read_kit_corners
read_db $build/3_place.odb
read_constraints func
set_layers_and_rc
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_clock.skew.txt
report_stage 4_clock
report_macro_paths 4_clock
save_stage 4_clock
