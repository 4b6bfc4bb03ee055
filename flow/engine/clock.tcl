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
# registers that read them, so their clock gates sit out the build and join the register tree after it.
set detached [detach_gate_clocks [memory_clock_gates $macro_clock_pins]]

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
attach_gate_clocks $detached clk
global_connect
set_propagated_clock [all_clocks]

# USEFUL SKEW
# Registers named in late_registers are clocked two buffers later. Release 1.2 did so for the
# entry's issued register, whose lookup took some 22 gates; the lookup is shorter now, and no
# register is skewed.
if {[llength $late_registers]} {
  delay_register_clocks $late_registers $late_clock_buffer 2
}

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
# The paths outside the compares are repaired first, without the margins: where the margins can't
# all be met, that repair stops before it reaches them (the entry's lookup, -18 ps at global route
# in run engine-12c). A pass without margins after it gave the compares' slack away (engine-12d).
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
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
