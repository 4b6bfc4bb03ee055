source flow/lib/common.tcl
source flow/$block/setup.tcl
# The engines' views state their earliest and latest internal clock arrival, and the tree builder
# balances the top's registers against the latest. Without useful skew inside the engine the latest
# lies at the mean of the engine's registers (about 291 ps at SS, 12,550 registers from 102 to
# 321 ps in run engine-13f), which is also where flat timing takes the port budgets from.
read_kit_corners
read_db $build/3_place.odb
read_constraints func
set_layers_and_rc
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# CLOCK TREE
# The engines' clock pins are sinks with the insertion delay that their views state, so the tree
# clocks the top's own registers with the engines' registers behind those pins.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# The engines' registers count with the latency behind their clock pins.
report_clock_skew -include_internal_latency > $build/reports/4_clock.skew.txt
report_clock_latency -include_internal_latency > $build/reports/4_clock.latency.txt
report_stage 4_clock
save_stage 4_clock
