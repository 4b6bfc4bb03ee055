source flow/lib/common.tcl
source flow/$block/setup.tcl
if {[info exists compare_margin]} {
  source flow/lib/eco_netlist.tcl
  source flow/lib/eco_layout.tcl
  source flow/lib/compares.tcl
}
read_kit_corners
read_db $build/4_clock.odb
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# GLOBAL ROUTE
# An overflow stops the stage here: detailed routing starts only from a clean global route.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/5_1_global.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_before_repair

# REPAIR
repair_design
repair_test_nets {scan_en test_mode}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_global.design.rpt

estimate_parasitics -global_routing
if {![info exists repair_options]} {
  set repair_options {}
}
# Paths outside the compares first, without the margins (flow/engine/clock.tcl says why)
if {[info exists compare_margin]} {
  repair_timing -setup -setup_margin $setup_margin {*}$repair_options
  eco::set_width 64
  expr {srand(20260101)}
  set netlist [eco::netlist_from_block]
  set margin_pins [compare_pins $netlist [compare_operands $netlist] $compare_margin_levels]
  set_compare_margin $margin_pins $compare_margin
}
if {[info exists loop_memories]} {
  set_loop_margin 1
}
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
if {[info exists compare_margin]} {
  clear_compare_margin $margin_pins
}
if {[info exists loop_memories]} {
  set_loop_margin 0
}
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
buffer_bare_inputs $port_buffer {clk ring_clk}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_global.timing.rpt
check_placement -verbose

# ANTENNAS
# The kit states no antenna rules, so the check is expected to find none.
set antennas [check_antennas -report_file $build/reports/5_1_global.antenna.rpt]
puts "antennas: $antennas violations after global route"

estimate_parasitics -global_routing
report_stage 5_1_global
if {[info exists loop_memories]} {
  report_macro_paths 5_1_global
}
save_stage 5_1_global

# Detailed routing only starts on a layout that nearly meets the clock.
set worst [worst_slack -max]
if {$worst < -$route_slack_limit} {
  error "global route: worst setup slack $worst ps is below -$route_slack_limit ps"
}
