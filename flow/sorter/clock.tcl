source flow/lib/common.tcl
source flow/$block/setup.tcl
source flow/lib/balance.tcl
# The engines' views state their earliest and latest internal clock arrival, and the tree builder
# balances the top's registers against the latest. Flat timing takes the port budgets from the mean
# of all registers, nearly all inside the engines, and the top alone from its own registers; with the
# top's registers at the engines' latest (run sorter-13g: 28 ps after their mean at SS, 19 ps at FF),
# the ready inputs met hold at the top and missed it flat. This stage reads copies of the views whose
# latest arrival lies at the engines' register mean, with the offset that lands the tree there
# (Makefile: CTS_VIEW_OFFSET), and reports where the top's registers came to lie.
proc extra_libs {corner} {
  return [lmap name $::hard_blocks { string cat $::build/cts/${name}_$corner.lib }]
}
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
puts "clock: top registers minus engine registers, ps: [report_block_balance $build/reports/4_clock.balance.txt clk {slow fast}]"
report_stage 4_clock
save_stage 4_clock
