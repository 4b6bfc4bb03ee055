source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl
open_stage 2_grid
set_dont_use $::env(KIT_DONT_USE)
set_dont_use {DFFHQx4* DFFLQx4*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# SCAN CHAINS
# The top's own clk chains, then its ring_clk flops at the head of the joined ring chain.
set ring_flops [stitch_scan_chains $core_chains "" BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R]
stitch_ring_head $ring_port $ring_flops

# The scan gates and spares join the supplies.
global_connect

# REPAIR AND LEGALIZATION
# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs
buffer_bare_inputs $port_buffer {clk ring_clk}
estimate_parasitics -placement
repair_design
repair_test_nets {scan_en test_mode}
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_macro_paths 3_place
save_stage 3_place
