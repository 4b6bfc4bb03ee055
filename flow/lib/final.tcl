source flow/lib/common.tcl
source flow/$block/setup.tcl
read_kit_corners
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints func
set_layers_and_rc
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows gets a filler cell. The kit has no metal density rules, so no metal fill is added.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
if {[info exists loop_memories]} {
  report_macro_paths 6_final
}
