source flow/lib/common.tcl
source flow/$block/setup.tcl
read_kit_corners
read_db $build/5_1_global.odb
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# A route that does not converge within the time limit stops with its violations left and reported.
detailed_route -output_drc $build/reports/5_2_route.drc.rpt \
  -droute_end_iter $route_iterations -droute_time_limit $route_time_limit -verbose 1
detailed_route -check_only -output_drc $build/reports/5_2_route.check.rpt
puts "route: [count_violations $build/reports/5_2_route.check.rpt] violations left"

# ANTENNAS
set antennas [check_antennas -report_file $build/reports/5_2_route.antenna.rpt]
puts "antennas: $antennas violations after detailed route"

save_stage 5_2_route

# EXTRACTION
# Slack of the routed level, for CI; the final stage extracts again after fill.
write_verilog $build/5_2_route.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_stage 5_2_route
