source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/eco_netlist.tcl
source flow/lib/eco_layout.tcl
source flow/lib/compares.tcl
source flow/$block/setup.tcl
read_kit_corners
read_db $build/3_place.odb
read_constraints func
set_layers_and_rc
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# MEMORY CLOCKS
# The tree builder would give the memories a macro tree of their own, clocked apart from the
# registers that read them, so their clock pins sit out the build and join the register tree after it.
set detached [detach_macro_clocks $macro_clock_pins]

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
attach_macro_clocks $detached clk $macro_clock_buffer
global_connect
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
eco::set_width 64
expr {srand(20260101)}
set netlist [eco::netlist_from_block]
set margin_pins [compare_pins $netlist [compare_operands $netlist] $compare_margin_levels]
set_compare_margin $margin_pins $compare_margin
set_loop_margin 1
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
set_loop_margin 0
clear_compare_margin $margin_pins
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_clock.skew.txt
report_stage 4_clock
report_macro_paths 4_clock
save_stage 4_clock
